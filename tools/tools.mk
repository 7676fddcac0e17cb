# Tools of the flow, included by the top-level Makefile

# synthesis: gatesyn, by the project's own script
SYNTH_TOOL := gatesyn
SYNTH_RUN   = $(SYNTH_TOOL) tools/synth.tcl

# place and route: laypnr runs the OpenROAD flow and the project's OpenROAD
# scripts. Its tree builder spends skew on timing unless -max_skew bounds it,
# so the bound (50 ps, under the specification's 60) is added to the flow's
# CTS_ARGS.
PNR_TOOL := /usr/local/bin/laypnr
PNR_RUN   = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
FLOW_TOOL_VARIABLES = OPENROAD_EXE=$(PNR_TOOL) CTS_TOOL_ARGS="-max_skew 50"

# pictures: laypnr draws none, so the open OpenROAD reads the DEF
IMAGE_TOOL := openroad
IMAGE_RUN   = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -no_splash -exit
