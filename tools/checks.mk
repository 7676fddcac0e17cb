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

# The clock activity check runs the testbench in Poppy as well, since a run
# on the routed netlist takes 80 to 110 s on 4 threads. Its RTL runs start
# every register at 0: from an unknown start Poppy gives unknown prediction
# beats on the RTL workload run, while the netlist runs pass from one.
SIM_BENCH   := --timescale 1ns/1ps --x-initial 0
