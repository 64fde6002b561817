# Revision B testbench: the top-level runs and the partition bench on the patched sources

TB_ECO_BUILD := build/tb_eco
TB_ECO_SRC = $(ECO_SRC)
TB_ECO_READY = $(ECO_SRC_STAMP)
TB_ECO_RUNS = $(TB_RUNS)
TB_ECO_BANK_RUNS := refusal shift random1 random2 write_priority
TB_ECO_BANK_ARGS_refusal := +test=refusal
TB_ECO_BANK_ARGS_shift := +test=shift
TB_ECO_BANK_ARGS_random1 := +test=random +seed=1
TB_ECO_BANK_ARGS_random2 := +test=random +seed=2
TB_ECO_BANK_ARGS_write_priority := +test=write_priority
TB_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/umb_eco.json"))["files"]))')
TB_ECO_BANK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/umb_bank_eco.json"))["files"]))')
TB_ECO_MODELS := $(TB_MACROS:%=$(TB_ECO_BUILD)/models/%.v)
TB_ECO_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

# The same corrected macro models as the base bench
$(TB_ECO_BUILD)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Every source comes from the patched copy, so the stamp of that copy is the
# one prerequisite that tracks the patches
$(TB_ECO_BUILD)/obj/umb_tb: $(TB_ECO_MODELS) $(TB_ECO_READY) designs/umb_eco.json
	@[ -f $(TB_ECO_SRC)/tb/umb_tb.sv ] || { echo "no patched sources in $(TB_ECO_SRC)"; exit 1; }
	@mkdir -p $(@D)
	$(TB_ECO_VERILATOR) -I$(TB_ECO_SRC)/tb -I$(TB_ECO_SRC)/rtl --top-module umb_tb -Mdir $(@D) -o umb_tb \
	  $(TB_ECO_MODELS) $(TB_ECO_RTL) $(addprefix $(TB_ECO_SRC)/,$(TB_FILES)) \
	  > $(TB_ECO_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(TB_ECO_BUILD)/build.log; exit 1; }

$(TB_ECO_BUILD)/bank_obj/umb_bank_tb: $(TB_ECO_BUILD)/models/fakeram_256x128.v $(TB_ECO_READY) designs/umb_bank_eco.json
	@[ -f $(TB_ECO_SRC)/tests/umb_bank_tb.sv ] || { echo "no patched sources in $(TB_ECO_SRC)"; exit 1; }
	@mkdir -p $(@D)
	$(TB_ECO_VERILATOR) -I$(TB_ECO_SRC)/rtl --top-module umb_bank_tb -Mdir $(@D) -o umb_bank_tb \
	  $(TB_ECO_BUILD)/models/fakeram_256x128.v $(TB_ECO_BANK_RTL) $(TB_ECO_SRC)/tests/umb_bank_tb.sv \
	  > $(TB_ECO_BUILD)/bank_build.log 2>&1 || { grep -m 20 '%Error' $(TB_ECO_BUILD)/bank_build.log; exit 1; }

# A run passes when its last line, Verilator's own report aside, is BENCH PASS
tb_eco_verdict = last=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(1) | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(1); then \
	  echo "$(2): BENCH PASS"; \
	else \
	  echo "$(2): failed, see $(1)"; exit 1; \
	fi

.PHONY: sim-eco sim-eco-bank $(TB_ECO_RUNS:%=sim-eco-%) $(TB_ECO_BANK_RUNS:%=sim-eco-bank-%)
sim-eco: $(TB_ECO_RUNS:%=sim-eco-%)
sim-eco-bank: $(TB_ECO_BANK_RUNS:%=sim-eco-bank-%)

$(TB_ECO_RUNS:%=sim-eco-%): sim-eco-%: $(TB_ECO_BUILD)/obj/umb_tb
	@$< +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_ECO_BUILD)/$*.log 2>&1; \
	grep -E '^FIGURE' $(TB_ECO_BUILD)/$*.log | sed 's/^/$*: /'; \
	grep -E '^(NOTE|ERROR)' $(TB_ECO_BUILD)/$*.log | head -20 | sed 's/^/$*: /'; \
	grep -E '^PHASE' $(TB_ECO_BUILD)/$*.log | sed 's/^/$*: /'; \
	$(call tb_eco_verdict,$(TB_ECO_BUILD)/$*.log,$*)

$(TB_ECO_BANK_RUNS:%=sim-eco-bank-%): sim-eco-bank-%: $(TB_ECO_BUILD)/bank_obj/umb_bank_tb
	@$< $(TB_ECO_BANK_ARGS_$*) +period_ns=$(TB_PERIOD_NS) > $(TB_ECO_BUILD)/bank_$*.log 2>&1; \
	grep -E '^(FIGURE|ERROR|umb_bank_tb:)' $(TB_ECO_BUILD)/bank_$*.log | head -20 | sed 's/^/bank $*: /'; \
	$(call tb_eco_verdict,$(TB_ECO_BUILD)/bank_$*.log,bank $*)
