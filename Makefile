# Pauri-UMB block build
#
# Each area keeps its rules in its own fragment. Build output goes to
# build/, which is a local folder and never committed.

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include eco/eco.mk
-include tb/eco_bench.mk
-include flow/eco.mk
-include flow/views.mk
-include tests/formal/formal.mk

.PHONY: help
help:
	@echo "make sim          run the top-level testbench (every run)"
	@echo "make model        run the Murphi protocol models"
	@echo "make place        synthesize and place umb_bank, then umb"
	@echo "make signoff      rebuild every level and run sign-off"

# Sign-off
# Every level of both revisions is rebuilt to the netlist, database, GDS
# and partition views that its configuration reads, and signed off in
# order, partition first, revision B from its ECO on the partition's
# database. The project's own checks then run on the routed databases.
# Every step runs even after a failure, so one run lists all the open work,
# and the target fails if any step did. A level passes only with SIGNOFF
# PASS, so a pending item fails it too. make signoff-NAME builds and signs
# off one level (signoff/NAME.toml) and fails unless its verdict line
# (SIGNOFF PASS NAME: ...) says PASS.
SIGNOFF_CONFIGS ?= signoff/umb_bank.toml signoff/umb.toml signoff/umb_bank_eco.toml signoff/umb_eco.toml
SIGNOFF_CHECKS ?= check-targets-all check-flat sim-checks scan-flush-umb_bank_eco
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS ?= build/checks/signoff
# -D NAME=VALUE overrides of the configurations' [vars], for both the
# files that make builds and sign-off itself
SIGNOFF_DEFINES ?=
SIGNOFF_CHECK_ARGS ?= TARGETS_DB_umb_bank=build/umb_bank/final.odb TARGETS_DB_umb=build/umb/final.odb \
  SCAN_DB_umb_bank=build/umb_bank/final.odb SCAN_DB_umb=build/umb/final.odb

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  [ "$$config" = "signoff/$$name.toml" ] || { echo "make signoff: $$config is not signoff/NAME.toml"; exit 1; }; \
	  $(MAKE) --no-print-directory signoff-$$name || failed="$$failed $$name"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_ARGS) > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "$$check: passed"; \
	  else \
	    echo "$$check: FAILED, see $(SIGNOFF_LOGS)/$$check.log"; \
	    failed="$$failed $$check"; \
	  fi; \
	  grep -E '^(PASS|FAIL)|^[0-9]+ passed' $(SIGNOFF_LOGS)/$$check.log | sed 's/^/  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# One level: its built files, then sign-off. A build that fails is
# reported as such and sign-off does not run on stale or missing files.
signoff-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@files=$$($(PYTHON) scripts/signoff_files.py $(addprefix -D ,$(SIGNOFF_DEFINES)) signoff/$*.toml) || exit 1; \
	if ! $(MAKE) --no-print-directory $$files > $(SIGNOFF_LOGS)/$*.build.log 2>&1; then \
	  tail -n 5 $(SIGNOFF_LOGS)/$*.build.log; \
	  echo "$*: build FAILED, see $(SIGNOFF_LOGS)/$*.build.log"; exit 1; \
	fi; \
	signoff run signoff/$*.toml $(addprefix -D ,$(SIGNOFF_DEFINES)) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$*.log | tail -n 1); \
	echo "$*: $${verdict:-no verdict}, see $(SIGNOFF_LOGS)/$*.log"; \
	[ "$$(echo "$$verdict" | cut -d " " -f 2)" = PASS ]

# The files that make signoff builds for each configuration: every path
# resolves with the configuration's [vars] to a make target, and a path
# with an undefined name or a file that no rule builds fails
.PHONY: check-signoff-files
check-signoff-files:
	@mkdir -p build/checks/signoff_files
	@for config in $(SIGNOFF_CONFIGS); do \
	  files=$$($(PYTHON) scripts/signoff_files.py $$config) || exit 1; \
	  case "$$files" in *'$$'*) echo "FAIL $$config: unexpanded name in $$files"; exit 1;; esac; \
	  $(MAKE) --no-print-directory -n $$files > /dev/null \
	    || { echo "FAIL $$config: no rule for one of:" $$files; exit 1; }; \
	  echo "PASS $$config:" $$files; \
	done
	$(call expect_failure,$(PYTHON) scripts/signoff_files.py tests/cases/signoff_files_unknown_var.toml,\
	  build/checks/signoff_files/unknown_var.log,uses \$$frozen$(comma) which no \[vars\] defines)
	$(call expect_failure,$(MAKE) --no-print-directory check-signoff-files SIGNOFF_CONFIGS=tests/cases/signoff_files_no_rule.toml,\
	  build/checks/signoff_files/no_rule.log,FAIL tests/cases/signoff_files_no_rule.toml: no rule for one of)
