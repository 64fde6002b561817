# Top-level testbench: Verilator build and runs

TB_BUILD := build/tb
TB_FILES := tb/umb_tb_pkg.sv tb/umb_ref_model.sv tb/umb_tb.sv
TB_RUNS := workload small_msgs close_race move_spill_race stale_cmd mixed_forward reset_core reset_match reset_notice_flush \
           model_cases spill_fill errors
TB_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
TB_PERIOD_NS := 0.952
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/umb.json"))["files"]))')
TB_MODELS := $(TB_MACROS:%=$(TB_BUILD)/models/%.v)

# The kit's macro models OR each write into the old word. The bench uses corrected copies that store the
# written word, and the grep stops the build if the kit's text ever changes and the edit no longer applies.
$(TB_BUILD)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(TB_BUILD)/obj/umb_tb: $(TB_MODELS) $(TB_FILES) tb/umb_tb_tests.svh designs/umb.json $(TB_RTL)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -Itb -Irtl --top-module umb_tb -Mdir $(TB_BUILD)/obj -o umb_tb $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

.PHONY: sim $(TB_RUNS:%=sim-%)
sim: $(TB_RUNS:%=sim-%)

# A run passes when its last line, Verilator's own report aside, is BENCH PASS
$(TB_RUNS:%=sim-%): sim-%: $(TB_BUILD)/obj/umb_tb
	@$< +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$*.log 2>&1; \
	grep -E '^(FIGURE|NOTE|ERROR)' $(TB_BUILD)/$*.log | head -20 | sed 's/^/$*: /'; \
	grep -E '^PHASE' $(TB_BUILD)/$*.log | sed 's/^/$*: /'; \
	last=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(TB_BUILD)/$*.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(TB_BUILD)/$*.log; then \
	  echo "$*: BENCH PASS"; \
	else \
	  echo "$*: failed, see $(TB_BUILD)/$*.log"; exit 1; \
	fi

# Coverage: line and branch points of the RTL over the runs in TB_COVERAGE_RUNS, merged, with the figures per
# unit and in total. The target fails when a run fails or writes no data, or when lines or branches fall under
# TB_COVERAGE_MIN percent. The figures are printed in every case.
# Five points stay uncovered on the RTL of 3ab6d17 (1,658 of 1,661 lines, 677 of 679 branch arms): the default
# items of the mover's walk, the spill engine's phase and the announcement scan, which no reachable state
# selects, and the waits for a table word in the spill engine's fetch and the scan, whose word always returns in
# the cycle after the grant.
TB_COVERAGE_RUNS := $(TB_RUNS)
TB_COVERAGE_MIN := 90
TB_COVERAGE := $(TB_BUILD)/coverage

$(TB_BUILD)/cov_obj/umb_tb: $(TB_MODELS) $(TB_FILES) tb/umb_tb_tests.svh designs/umb.json $(TB_RTL)
	verilator --binary --timing --coverage-line -j 4 --output-split 20000 --output-split-cfuncs 2000 \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -Itb -Irtl --top-module umb_tb -Mdir $(TB_BUILD)/cov_obj -o umb_tb $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/cov_build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/cov_build.log; exit 1; }

.PHONY: coverage
coverage: $(TB_BUILD)/cov_obj/umb_tb
	@rm -rf $(TB_COVERAGE); mkdir -p $(TB_COVERAGE)/runs; \
	failed=""; \
	for run in $(TB_COVERAGE_RUNS); do \
	  $< +test=$$run +period_ns=$(TB_PERIOD_NS) +verilator+coverage+file+$(TB_COVERAGE)/runs/$$run.dat \
	    > $(TB_COVERAGE)/runs/$$run.log 2>&1; \
	  last=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(TB_COVERAGE)/runs/$$run.log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || [ ! -s $(TB_COVERAGE)/runs/$$run.dat ]; then failed="$$failed $$run"; fi; \
	done; \
	echo "coverage: $(words $(TB_COVERAGE_RUNS)) runs: $(TB_COVERAGE_RUNS)"; \
	ls $(TB_COVERAGE)/runs/*.dat > /dev/null 2>&1 || { echo "coverage: no run wrote data"; echo "COVERAGE FAIL"; exit 1; }; \
	verilator_coverage --write $(TB_COVERAGE)/merged.dat $(TB_COVERAGE)/runs/*.dat > $(TB_COVERAGE)/merge.log 2>&1 && \
	verilator_coverage --write-info $(TB_COVERAGE)/merged.info $(TB_COVERAGE)/merged.dat >> $(TB_COVERAGE)/merge.log 2>&1 && \
	verilator_coverage --annotate $(TB_COVERAGE)/annotated --annotate-min 1 $(TB_COVERAGE)/merged.dat \
	  >> $(TB_COVERAGE)/merge.log 2>&1 || { echo "coverage: verilator_coverage failed, see $(TB_COVERAGE)/merge.log"; \
	  echo "COVERAGE FAIL"; exit 1; }; \
	python3 tb/coverage_summary.py $(TB_COVERAGE)/merged.info --min $(TB_COVERAGE_MIN) --failed "$$failed" \
	  --uncovered $(TB_COVERAGE)/uncovered.txt $(TB_RTL)
