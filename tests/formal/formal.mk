# Formal checks of the top's mutant survivors

FORMAL_BUILD := build/formal
SBY ?= sby

.PHONY: prove-spill-removal prove-spill-removal-bad-input

# Mutant 107 of the top: in the spill engine's last phase, remove_entry loads
# in the cycles without stored_done instead of the cycle with it. The edit is
# made on a copy of the RTL, and the diff count stops the build if it ever
# lands anywhere else.
$(FORMAL_BUILD)/umb_spill_mutant.sv: rtl/umb_spill.sv
	@mkdir -p $(@D)
	sed -e 's/^module umb_spill$$/module umb_spill_mutant/' \
	  -e '/^ *remove_entry <= entry;$$/d' \
	  -e '/^ *FINISH: begin$$/a\          if (!stored_done) begin\n            remove_entry <= entry;\n          end' \
	  $< > $@.new
	test $$(diff $< $@.new | grep -c '^[<>]') -eq 6
	grep -q -x 'module umb_spill_mutant' $@.new
	mv $@.new $@

# $(1) proof, $(2) task. A task passes only when SBY reports PASS, so a
# counterexample, an undecided induction, a time-out or a tool error fails it.
define formal_task
	@rm -rf $(FORMAL_BUILD)/$(1)_$(2)
	@$(SBY) -f -d $(FORMAL_BUILD)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	grep -E 'summary: +(failed|engine_)|DONE' $(FORMAL_BUILD)/$(1)_$(2).log | sed 's/^SBY [0-9:]* //'; \
	status=$$(cat $(FORMAL_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	echo "$(1) $(2): $${status:-no status}"
endef

# Both parts must pass. The first proves the mutant equal at every output of
# the spill engine, remove_entry only with remove_valid, as long as
# stored_done answers an owed stored_last read. The second proves that the
# read scheduler keeps to that for any requests, given the partitions'
# returns.
PROVE_SPILL_TASK ?= prove
PROVE_ORDER_TASK ?= prove

prove-spill-removal: $(FORMAL_BUILD)/umb_spill_mutant.sv
	$(call formal_task,spill_removal,$(PROVE_SPILL_TASK))
	$(call formal_task,read_order,$(PROVE_ORDER_TASK))
	@failed=""; \
	for part in spill_removal_$(PROVE_SPILL_TASK) read_order_$(PROVE_ORDER_TASK); do \
	  status=$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/$$part/status 2>/dev/null); \
	  [ "$$status" = PASS ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "PROVE FAIL:$$failed"; exit 1; fi; \
	echo "PROVE PASS spill removal"

# Without their assumptions both parts must find a counterexample, and
# without its invariants the second must stay undecided
prove-spill-removal-bad-input: $(FORMAL_BUILD)/umb_spill_mutant.sv
	$(call expect_failure,$(MAKE) --no-print-directory prove-spill-removal PROVE_SPILL_TASK=unconstrained PROVE_ORDER_TASK=unconstrained,$(FORMAL_BUILD)/bad_spill.log,spill_removal unconstrained: FAIL)
	$(call expect_failure,$(MAKE) --no-print-directory prove-spill-removal PROVE_SPILL_TASK=unconstrained PROVE_ORDER_TASK=unconstrained,$(FORMAL_BUILD)/bad_order.log,read_order unconstrained: FAIL)
	$(call expect_failure,$(MAKE) --no-print-directory prove-spill-removal PROVE_SPILL_TASK=unconstrained PROVE_ORDER_TASK=no_helpers,$(FORMAL_BUILD)/bad_helpers.log,read_order no_helpers: UNKNOWN)
