# Meissa-CCP: synthesis and layout of the flat block ccp on asap7.
# Each stage keeps its database under build/ and runs again only when the
# content of its inputs (files and the flow variables that it reads) changes.

SHELL := bash

include tools/tools.mk

DESIGN  := ccp
THREADS ?= 8
BUILD   ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LAYOUT_SDC := constraints/ccp_layout.sdc constraints/ccp_func_clocks.sdc constraints/ccp_common.sdc

WORK    := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(WORK)/reports/asap7/$(DESIGN)/base
LOGS    := $(WORK)/logs/asap7/$(DESIGN)/base
OBJECTS := $(WORK)/objects/asap7/$(DESIGN)/base
KEYS    := $(WORK)/keys
VARS    := $(OBJECTS)/vars.sh

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_TOOL_VARIABLES) $(FLOW_SETTINGS)

KEY = $(PYTHON_EXE) flow/stage_key.py
PYTHON_EXE ?= python3

.PHONY: synth floorplan place cts route final gds check-floorplan early clean FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(WORK)/3_place.def $(REPORTS)/3_place_timing.rpt $(WORK)/3_place.png
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# flow variables as the stages see them
$(VARS): FORCE
	@mkdir -p $(KEYS)
	@$(FLOW) vars > /dev/null

# synthesis
$(KEYS)/synth: $(VARS) FORCE
	@$(KEY) synth $@ $(VARS) $(RTL_FILES) $(LAYOUT_SDC) tools/synth.tcl tools/tools.mk

$(RESULTS)/1_synth.odb: $(KEYS)/synth
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	. $(VARS) && export NUM_CORES=$(THREADS) && $(SYNTH_RUN) $(RESULTS) $(REPORTS) 2>&1 | tee $(LOGS)/1_2_yosys.log; test $${PIPESTATUS[0]} -eq 0
	cp constraints/ccp_layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# floorplan: outline, pins, macros, scan flops, taps and power grid
$(KEYS)/floorplan: $(VARS) $(RESULTS)/1_synth.odb FORCE
	@$(KEY) floorplan $@ $(VARS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc \
	  flow/floorplan.tcl flow/pins.tcl flow/macro_plan.tcl flow/macro_place.tcl flow/scan_swap.tcl flow/pdn.tcl \
	  flow/route_layers.tcl

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan
	$(FLOW) do-floorplan

# placement, with the scan chains stitched after global placement
$(KEYS)/place: $(VARS) $(RESULTS)/2_floorplan.odb FORCE
	@$(KEY) place $@ $(VARS) $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  flow/place_regions.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/route_layers.tcl

$(RESULTS)/3_place.odb: $(KEYS)/place
	$(FLOW) do-place

$(WORK)/3_place.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/3_place_def.log

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing \
	  TIMING_STAGE=3_place TIMING_REPORT=$@ > /dev/null

$(WORK)/3_place.png: $(WORK)/3_place.def flow/layout_image.tcl
	. $(VARS) && DEF_FILE=$< IMAGE_FILE=$@ $(IMAGE_RUN) flow/layout_image.tcl > $(LOGS)/3_place_image.log

# floorplan and scan check of a placed or routed DEF (CHECK_DEF, default the placed one)
CHECK_DEF ?= $(WORK)/3_place.def
check-floorplan: $(CHECK_DEF) $(VARS)
	. $(VARS) && DEF_FILE=$(abspath $(CHECK_DEF)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO\|^read' | tee $(REPORTS)/check_floorplan.txt; test $${PIPESTATUS[0]} -eq 0

# sign-off's early checks (constraints, taps) on the placed DEF
early: $(WORK)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

# clock tree
$(KEYS)/cts: $(VARS) $(RESULTS)/3_place.odb FORCE
	@$(KEY) cts $@ $(VARS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  flow/cts_pre.tcl flow/cts_post.tcl $(LAYOUT_SDC)

$(RESULTS)/4_cts.odb: $(KEYS)/cts
	$(FLOW) do-cts

# global and detailed routing
$(KEYS)/route: $(VARS) $(RESULTS)/4_cts.odb FORCE
	@$(KEY) route $@ $(VARS) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/route_layers.tcl

$(RESULTS)/5_route.odb: $(KEYS)/route
	$(FLOW) do-route

# fill, final reports and the merged GDS
$(KEYS)/final: $(VARS) $(RESULTS)/5_route.odb FORCE
	@$(KEY) final $@ $(VARS) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/final_pre.tcl

$(RESULTS)/6_final.odb: $(KEYS)/final
	$(FLOW) do-final

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds

clean:
	rm -rf $(WORK)

FORCE:
