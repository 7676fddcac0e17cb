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

# Hand-off views of the ECO layout; views/eco1/ holds the committed abstract
# and timing models, which sign-off holds equal to these.
.PHONY: eco-views eco-update-views eco-checks eco-route-check eco-reset-sim eco-scan-sim eco-equiv eco-function

eco-views:
	$(MAKE) views BUILD=$(ECO_BUILD)

eco-update-views:
	mkdir -p views/$(ECO_NAME)
	cp $(ECO_WORK)/views/ccp.lef $(ECO_WORK)/views/ccp_*.lib views/$(ECO_NAME)/

# The project's checks of the ECO layout. Make is told that the ECO's final
# files are up to date (-o), so that the base flow's rules never rebuild them
# in the ECO's folder.
ECO_CHECKS := $(ECO_WORK)/checks
ECO_MAKE    = $(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_RESULTS)/6_final.odb -o $(ECO_WORK)/6_final.def

eco-route-check:
	tclsh scripts/check_route.tcl $(ECO_REPORTS)/6_eco_metrics.json $(ECO_REPORTS)/6_eco_metrics.json signoff/pending

# four-state reset and scan shift on the ECO netlist; the chains are those
# that the 1.0 tree stage stitched
eco-reset-sim:
	$(MAKE) check-netlist CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECKS=$(ECO_CHECKS)
	$(PYTHON_EXE) tests/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(ECO_CHECKS)/cells
	@mkdir -p $(ECO_CHECKS)/reset
	@failed=0; for run in ready stalled; do \
	  options=; test $$run = ready || options="+stall +register_first"; \
	  $(SIM_RUN) reset_tb $(SIM_NETLIST) $(ECO_CHECKS)/6_final.v $(ECO_CHECKS)/cells/*.v $(SIM_RAMS) tests/reset_tb.sv $$options \
	    > $(ECO_CHECKS)/reset/$$run.log 2>&1 || failed=$$((failed + 1)); \
	  grep -v warning $(ECO_CHECKS)/reset/$$run.log; \
	done; echo "eco-reset-sim: $$((2 - failed)) passed, $$failed failed"; test $$failed -eq 0

eco-scan-sim:
	$(MAKE) scan-sim CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECKS=$(ECO_CHECKS)

# Equivalence of the edit, made on the placed 1.0 netlist, to the patched RTL.
# Sign-off's equiv and rtl checks prove the routed ECO netlist itself.
eco-equiv: $(VARS)
	@mkdir -p $(ECO_CHECKS)
	$(ECO_ENV) NETLIST_FILE=$(ECO_CHECKS)/3_place_eco.v $(PNR_RUN) flow/eco1_placed.tcl > $(ECO_CHECKS)/placed_eco.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/placed_eco.log; exit 1; }
	grep 'FLW-09' $(ECO_CHECKS)/placed_eco.log
	. $(VARS) && $(EQUIV_RUN) $(ECO_CHECKS)/equiv $(ECO_CHECKS)/3_place_eco.v $(ECO_WORK)/synth/1_2_hints $(ECO_RTL)

eco-checks:
	@status=0; \
	$(ECO_MAKE) -k check-floorplan CHECK_DEF=$(ECO_WORK)/6_final.def || status=1; \
	$(ECO_MAKE) -k clock-report check-clock-layers check-vt-share check-derates || status=1; \
	$(MAKE) -k eco-route-check eco-reset-sim eco-scan-sim || status=1; \
	$(ECO_MAKE) -k model-check || status=1; \
	$(MAKE) -k eco-equiv || status=1; \
	echo "eco-checks: exit $$status"; exit $$status

# sign-off's function checks on the patched copy
eco-function: eco-src
	signoff run signoff/ccp_eco1.toml --only design,bench,coverage,mutants --out build/signoff/eco1-function

# The ECO's part of make signoff: resynthesis, the ECO stage to GDS, views,
# the whole sign-off of the ECO configuration and the project's checks.
.PHONY: eco-signoff eco-ci eco-frozen

eco-signoff:
	@status=0; \
	$(MAKE) eco-synth eco-gds || status=1; \
	$(MAKE) eco-views || status=1; \
	signoff run signoff/ccp_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	echo "make eco-signoff: exit $$status"; exit $$status

# sign-off's frozen check alone: the ECO layout against the 1.0 layout
eco-frozen:
	signoff run signoff/ccp_eco1.toml --only frozen --out build/signoff/eco1-frozen

# CI's part: function on the patched copy, the ECO stage on the routed 1.0
# database, its router and slack check, the frozen layers and the
# equivalence proof of the edit
eco-ci: eco-function
	$(MAKE) eco-synth eco-final
	$(MAKE) eco-route-check eco-frozen eco-equiv
