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
# Every level of both revisions is rebuilt to the database and GDS that its
# configuration names, and signed off in order, partition first, revision B
# from its ECO on the partition's database. The project's own checks
# then run on the routed databases. Every step runs even after a failure,
# so one run lists all the open work, and the target fails if any step did.
# A level passes only with SIGNOFF PASS, so a pending item fails it too.
SIGNOFF_CONFIGS ?= signoff/umb_bank.toml signoff/umb.toml signoff/umb_bank_eco.toml signoff/umb_eco.toml
SIGNOFF_CHECKS ?= check-targets-all check-flat sim-checks scan-flush-umb_bank_eco
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS ?= build/checks/signoff
SIGNOFF_CHECK_ARGS ?= TARGETS_DB_umb_bank=build/umb_bank/final.odb TARGETS_DB_umb=build/umb/final.odb \
  SCAN_DB_umb_bank=build/umb_bank/final.odb SCAN_DB_umb=build/umb/final.odb
signoff_files := python3 -c 'import sys, tomllib, os; \
  [print(tomllib.load(open(p, "rb"))["files"][k]) for p in sys.argv[1:] if os.path.exists(p) for k in ("odb", "gds")]'

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	files=$$($(signoff_files) $(SIGNOFF_CONFIGS)) || exit 1; \
	[ -n "$$files" ] || { echo "make signoff: none of $(SIGNOFF_CONFIGS) names a database"; exit 1; }; \
	$(MAKE) --no-print-directory $$files
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log | tail -n 1); \
	  echo "$$name: $${verdict:-no verdict}, see $(SIGNOFF_LOGS)/$$name.log"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$name"; \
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
