# Implementation flow, synthesis to GDS and the partition's abstract

FLOW_HOME ?= /opt/orfs/flow
# A stage repeats exactly only at the thread count that built it. The
# partition's stages and the top's stages up to scan run on NUM_THREADS.
# The top's later stages are pinned to the counts of the layout that
# runs/top_twelfth_pass.rst records, so that a build from an empty folder
# (make signoff from a clean checkout) repeats its figures. Each pin can be
# set on its own (THREADS_umb_route=8).
NUM_THREADS ?= 8
THREADS_umb_global_place ?= 4
THREADS_umb_place ?= 4
THREADS_umb_cts ?= 10
THREADS_umb_global_route ?= 10
THREADS_umb_route ?= 14
THREADS_umb_fill ?= 14
THREADS_umb_eco ?= 14
THREADS_umb_final ?= 14
# $(1) level, $(2) stage
stage_threads = $(or $(THREADS_$(1)_$(2)),$(NUM_THREADS))
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= $(or $(PYTHON_EXE),python3)
# OpenROAD's -log file is written only at exit, so a stage's log is its
# standard output, line-buffered, which can be read while the stage runs
STAGE_RUN ?= stdbuf -oL

FLOW_LEVELS := umb_bank umb
FLOW_STAGES := floorplan pins pdn scan global_place place cts global_route route fill eco

RTL_umb_bank ?= $(shell jq -r '.files[]' designs/umb_bank.json)
RTL_umb ?= $(shell jq -r '.files[]' designs/umb.json)
SDC_umb_bank ?= constraints/umb_bank.sdc
SDC_umb ?= constraints/umb.sdc

floorplan_number := 2
pins_number := 3
pdn_number := 4
scan_number := 5
global_place_number := 6
place_number := 7
cts_number := 8
global_route_number := 9
route_number := 10
fill_number := 11
eco_number := 12

previous_floorplan := 1_synth.v
previous_pins := 2_floorplan.odb
previous_pdn := 3_pins.odb
previous_scan := 4_pdn.odb
previous_global_place := 5_scan.odb
previous_place := 6_global_place.odb
previous_cts := 7_place.odb
previous_global_route := 8_cts.odb
previous_route := 9_global_route.odb
previous_fill := 10_route.odb
previous_eco := 11_fill.odb

# The ECO stage times the filled database with its extracted parasitics,
# and its own database with the check that it shares
inputs_eco := 11_fill.spef
scripts_eco := flow/scripts/eco_check.tcl

# The top reads the bank's abstract at every stage after synthesis. By
# default the views come from the bank's own build, which make brings up to
# date first. VIEWS_umb_bank names another folder that holds copies of them
# (umb_bank.lef, umb_bank_CORNER.lib and final.gds), so that the top can be
# built against views from another build without running the bank's flow.
VIEWS_umb_bank ?= build/umb_bank
partition_views_umb_bank :=
partition_views_umb := $(VIEWS_umb_bank)/umb_bank.lef $(VIEWS_umb_bank)/umb_bank_slow.lib \
  $(VIEWS_umb_bank)/umb_bank_fast.lib $(VIEWS_umb_bank)/umb_bank_typical.lib
partition_env_umb := VIEWS_umb_bank=$(VIEWS_umb_bank)

# Views for the GDS and the pictures. The kit has no layout for its SRAMs,
# which stay empty cells in the GDS.
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
kit_gds := $(FLOW_HOME)/platforms/asap7/gds
cell_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef
cell_gds := $(kit_gds)/asap7sc7p5t_28_L_220121a.gds $(kit_gds)/asap7sc7p5t_28_SL_220121a.gds
lefs_umb_bank := $(cell_lefs) $(kit_lef)/fakeram_256x128.lef
lefs_umb := $(cell_lefs) $(kit_lef)/fakeram_256x64.lef $(kit_lef)/fakeram7_256x32.lef $(abspath $(VIEWS_umb_bank)/umb_bank.lef)
gds_umb_bank := $(cell_gds)
gds_umb := $(cell_gds) $(VIEWS_umb_bank)/final.gds
black_boxes_umb_bank := fakeram_256x128
black_boxes_umb := fakeram_256x128 fakeram_256x64 fakeram7_256x32

.PHONY: FORCE
FORCE:

# A stage runs again when the content of its inputs changes, not their
# dates. Each stage depends on a stamp that holds the sha1 of its inputs and
# is rewritten only when they differ (flow/scripts/content_sha1.sh, which
# leaves out the date line of a SPEF file). Extraction of the filled
# database is stamped too, so that a new checkout over a kept build folder
# redoes no stage. Two makes on one build folder each
# write their own temporary file: with a shared name, one of them moved the
# other's away and took a stamp for changed (a partition's floorplan ran
# again while the top's probe and tree were started together).
# $(1) stamp, $(2) inputs
define update_stamp
	@mkdir -p $(dir $(1))
	@flow/scripts/content_sha1.sh $(2) > $(1).new.$$$$$$$$ && \
	if cmp -s $(1).new.$$$$$$$$ $(1); then rm $(1).new.$$$$$$$$; else mv $(1).new.$$$$$$$$ $(1); echo "inputs changed: $(1)"; fi
endef

define level_rules

build/$(1)/stamps/synth.sha1: $(RTL_$(1)) FORCE
	$(call update_stamp,build/$(1)/stamps/synth.sha1,flow/scripts/synth.tcl flow/$(1)/settings.tcl designs/$(1).json $(RTL_$(1)))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha1
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) BUILD_DIR=build/$(1) RTL_FILES="$(RTL_$(1))" FLOW_HOME=$(FLOW_HOME) \
	  $(YOSYS) -q -l build/$(1)/logs/synth.log -c flow/scripts/synth.tcl

.PHONY: synth-$(1)
synth-$(1): build/$(1)/1_synth.v

endef

define stage_rules

build/$(1)/stamps/$(2).sha1: build/$(1)/$(previous_$(2)) $(addprefix build/$(1)/,$(inputs_$(2))) $(partition_views_$(1)) FORCE
	$(call update_stamp,build/$(1)/stamps/$(2).sha1,flow/scripts/load.tcl flow/scripts/$(2).tcl $(scripts_$(2)) \
	  flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(2).tcl) $(SDC_$(1)) build/$(1)/$(previous_$(2)) $(addprefix build/$(1)/,$(inputs_$(2))) \
	  $(partition_views_$(1)))

build/$(1)/$($(2)_number)_$(2).odb: build/$(1)/stamps/$(2).sha1
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) NUM_THREADS=$(call stage_threads,$(1),$(2)) FLOW_HOME=$(FLOW_HOME) \
	  $(partition_env_$(1)) $(if $(filter floorplan,$(2)),,INPUT_DB=build/$(1)/$(previous_$(2))) \
	  $(STAGE_RUN) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl > build/$(1)/logs/$(2).log 2>&1

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$($(2)_number)_$(2).odb

endef

# Parasitics of the filled database for the ECO stage, extracted in a
# session of its own, and the final views. $(1) level
define final_rules

build/$(1)/stamps/extract.sha1: build/$(1)/11_fill.odb FORCE
	$(call update_stamp,build/$(1)/stamps/extract.sha1,flow/scripts/extract.tcl build/$(1)/11_fill.odb)

build/$(1)/11_fill.spef: build/$(1)/stamps/extract.sha1
	INPUT_DB=build/$(1)/11_fill.odb SPEF_FILE=$$@ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(call stage_threads,$(1),final) -log build/$(1)/logs/extract.log \
	  flow/scripts/extract.tcl > /dev/null

build/$(1)/stamps/final.sha1: build/$(1)/12_eco.odb $(partition_views_$(1)) FORCE
	$(call update_stamp,build/$(1)/stamps/final.sha1,flow/scripts/load.tcl flow/scripts/final.tcl flow/$(1)/settings.tcl \
	  $(SDC_$(1)) build/$(1)/12_eco.odb $(partition_views_$(1)))

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/stamps/final.sha1
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) NUM_THREADS=$(call stage_threads,$(1),final) FLOW_HOME=$(FLOW_HOME) \
	  $(partition_env_$(1)) INPUT_DB=build/$(1)/12_eco.odb \
	  $(OPENROAD) -no_init -no_splash -exit -log build/$(1)/logs/final.log flow/scripts/final.tcl > /dev/null

build/$(1)/final.gds: build/$(1)/final.def flow/scripts/gds.py $(filter build/%,$(gds_$(1)))
	$(PYTHON) flow/scripts/gds.py --def build/$(1)/final.def --top $(1) \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(lefs_$(1)) --gds $(gds_$(1)) \
	  --black-box $(black_boxes_$(1)) --out $$@ > build/$(1)/logs/gds.log

.PHONY: final-$(1) gds-$(1)
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call final_rules,$(level))))

# Bank abstract for the top, from the final database and its parasitics.
# Each corner is written in a session of its own, because with several
# loaded every view gets the slow clock-to-output. The SDC leaves out the
# driving cells, which write_timing_model would count into every arc.
abstract_corners := slow typical fast

build/umb_bank/stamps/abstract.sha1: build/umb_bank/final.odb build/umb_bank/final.spef FORCE
	$(call update_stamp,build/umb_bank/stamps/abstract.sha1,flow/scripts/abstract.tcl flow/umb_bank/settings.tcl \
	  $(SDC_umb_bank) build/umb_bank/final.odb build/umb_bank/final.spef)

build/umb_bank/umb_bank.lef $(foreach corner,$(abstract_corners),build/umb_bank/umb_bank_$(corner).lib) &: \
  build/umb_bank/stamps/abstract.sha1
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_umb_bank) > build/umb_bank/abstract.sdc
	for corner in $(abstract_corners); do \
	  LEVEL=umb_bank BUILD_DIR=build/umb_bank SDC_FILE=build/umb_bank/abstract.sdc NUM_THREADS=$(NUM_THREADS) \
	    FLOW_HOME=$(FLOW_HOME) INPUT_DB=build/umb_bank/final.odb CORNER=$$corner \
	    $(OPENROAD) -no_init -no_splash -exit -log build/umb_bank/logs/abstract_$$corner.log \
	    flow/scripts/abstract.tcl > /dev/null || exit 1; \
	done

# Global route of the placed database alone, to judge a floorplan or a
# placement before the clock tree. It writes only its log and report.
probe-%: build/%/7_place.odb flow/scripts/route_probe.tcl
	LEVEL=$* BUILD_DIR=build/$* SDC_FILE=$(SDC_$*) NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(partition_env_$*) INPUT_DB=build/$*/7_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/route_probe.tcl > build/$*/logs/route_probe.log 2>&1

# Traffic of the placed database: signal pins per 10 um bin and nets across
# each vertical cut (TRAFFIC_BOX lists the bins inside a box as well). It
# writes only its report.
TRAFFIC_BOX ?= 280 160 350 240
traffic-%: build/%/7_place.odb flow/scripts/strip_traffic.tcl
	INPUT_DB=build/$*/7_place.odb BOX="$(TRAFFIC_BOX)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/strip_traffic.tcl > build/$*/reports/strip_traffic.rpt

# Layout pictures for the records. Each is of the last database written,
# and asks for no rebuild.
runs/%_place.png: build/%/7_place.def flow/scripts/layout_image.py
	$(KLAYOUT) -zz -rd layout=build/$*/7_place.def -rd lefs="$(lefs_$*)" -rd png=$@ -r flow/scripts/layout_image.py

runs/%_route.png: build/%/final.def flow/scripts/layout_image.py
	$(KLAYOUT) -zz -rd layout=build/$*/final.def -rd lefs="$(lefs_$*)" -rd png=$@ -r flow/scripts/layout_image.py

.PHONY: images abstract-umb_bank place route ci-flow
images: runs/umb_bank_place.png runs/umb_place.png

abstract-umb_bank: build/umb_bank/umb_bank.lef

place: place-umb_bank place-umb

route: gds-umb_bank abstract-umb_bank gds-umb

ci-flow: global_place-umb_bank
