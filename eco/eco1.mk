# Release 1.1, the first ECO on the 1.0 layout. The RTL, model and bench
# changes are patches under eco/ that are applied to a copy in $(ECO_SRC);
# rtl/, model/ and tb/ stay as released.

ECO_NAME    := eco1
ECO_BUILD   := build/$(DESIGN)_$(ECO_NAME)
ECO_WORK    := $(abspath $(ECO_BUILD))
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

# The copy is made afresh in a scratch folder and synchronised by content, so
# that a file keeps its date until its text changes.
eco-src:
	@rm -rf $(ECO_WORK)/src.new
	@mkdir -p $(ECO_WORK)/src.new
	cp -r rtl model tb $(ECO_WORK)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_WORK)/src.new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_WORK)/src
	rsync -rc --delete $(ECO_WORK)/src.new/ $(ECO_WORK)/src/
	@rm -rf $(ECO_WORK)/src.new

ECO_RESULTS := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(DESIGN)/base
ECO_LOGS    := $(ECO_WORK)/logs/asap7/$(DESIGN)/base
ECO_KEYS    := $(ECO_WORK)/keys
ECO_ENV      = SCRIPTS_DIR=$(FLOW_HOME)/scripts FLOW_DIR=$(abspath flow) BASE_RESULTS=$(RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS)
ECO_FLOW     = $(subst WORK_HOME=$(WORK),WORK_HOME=$(ECO_WORK),$(FLOW))

.PHONY: eco-synth eco-route eco-final eco-gds eco

# the patched RTL synthesized afresh, as sign-off's equivalence reference
$(ECO_KEYS)/synth: $(VARS) FORCE | eco-src
	@mkdir -p $(ECO_KEYS)
	@$(KEY) synth $@ $(VARS) $(ECO_RTL) $(LAYOUT_SDC) tools/synth.tcl tools/tools.mk

$(ECO_WORK)/synth/1_2_yosys.v: $(ECO_KEYS)/synth
	@mkdir -p $(ECO_WORK)/synth/reports $(ECO_LOGS)
	. $(VARS) && export NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(ECO_RTL))" && \
	  $(SYNTH_RUN) $(ECO_WORK)/synth $(ECO_WORK)/synth/reports > $(ECO_LOGS)/1_2_yosys.log 2>&1

eco-synth: $(ECO_WORK)/synth/1_2_yosys.v

# spare gates rewired and the touched nets routed again on the 1.0 database
$(ECO_KEYS)/route: $(VARS) $(RESULTS)/6_final.odb FORCE
	@mkdir -p $(ECO_KEYS)
	@$(KEY) final $@ $(VARS) $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco1.tcl flow/eco1_edit.tcl \
	  flow/route_layers.tcl flow/route_pre.tcl $(CLOCK_TRUNK_HOOK) $(WIRE_ESTIMATE_HOOK)

$(ECO_RESULTS)/6_1_eco.odb: $(ECO_KEYS)/route
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	. $(VARS) && $(ECO_ENV) $(PNR_RUN) flow/eco1.tcl > $(ECO_LOGS)/6_1_eco.log 2>&1; \
	  status=$$?; grep -E 'FLW-09[89]|ERROR|violations' $(ECO_LOGS)/6_1_eco.log | tail -30; exit $$status

eco-route: $(ECO_RESULTS)/6_1_eco.odb

# final database, DEF, netlist and parasitics
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_eco.odb flow/eco1_final.tcl
	. $(VARS) && $(ECO_ENV) $(PNR_RUN) flow/eco1_final.tcl > $(ECO_LOGS)/6_report.log 2>&1; \
	  status=$$?; tail -12 $(ECO_LOGS)/6_report.log; exit $$status
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/6_final.def

eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW) do-gds

eco-gds: $(ECO_RESULTS)/6_final.gds

eco: eco-synth eco-gds
