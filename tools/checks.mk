# Tools of the project's own checks, included by the top-level Makefile

CHECK_THREADS ?= 4

# simulation: Poppy compiles and runs a testbench in four states, registers
# and memories starting unknown. Netlists run on the cell models without
# their specify blocks, so every cell is free of delay but the flops' own.
SIM_TOOL    := poppy
SIM_RUN      = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --top
SIM_NETLIST := -nospecify --timescale 1ns/1ps

# equivalence: gatesyn writes the reference from the RTL and eqcheck proves
# the netlist against it; WORK_DIR NETLIST HINTS_DIR RTL_FILES..
EQUIV_RUN = EQUIV_THREADS=$(CHECK_THREADS) EQUIV_WALL_S=3600 tools/equiv.sh
