whole-2: the whole sign-off of route-9
======================================

``signoff run signoff/ccp.toml -D build=build/ccp_c -j 4 --record`` on the
routed layout of route-9 (``runs/route-9.rst``), both modes (func, shift) at
SS, TT and FF, on 4 cores beside other runs; it took 103 minutes. The pending
list of that time held the rows for slack and the throughput goal, and none
for IR drop, which this run found. The record check wrote the figures to
``runs/signoff.csv``.

Verdict and the failing items, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 111 s
  PASS  size         2 of 2 items passed, 115 s
  PASS  design       14 of 14 items passed, 116 s
  PASS  structure    7 of 7 items passed, 144 s
  PASS  grid         7 of 7 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 546 s
  PASS  crossings    9 of 9 items passed, 668 s
  PASS  lvs          7 of 7 items passed, 774 s
  PASS  bench        16 of 16 items passed, 962 s
  PASS  routing      6 of 6 items passed, 1442 s
  PASS  macros       11 of 11 items passed, 1882 s
  PASS  coverage     3 of 3 items passed, 1886 s
  PASS  electrical   13 of 13 items passed, 2284 s
  PASS  parasitics   3 of 3 items passed, 2296 s
  OPEN  slack        35 of 36 items passed, 2305 s
          fail setup/func/SS: -0.004727 ns (at least 0), scan_in[0] to u_writeback.chroma_write$_DFF_P_/SI; 1 of 39215 endpoints miss, by 0.004727 ns in all [open: setup at SS after routing: the flow's final report gave -8 [...]
  PASS  corners      11 of 11 items passed, 2306 s
  PASS  rtl          7 of 7 items passed, 3077 s
  PASS  power        4 of 4 items passed, 3225 s
  FAIL  ir           0 of 2 items passed, 3997 s
          fail drop/VDD: 84.735 % (at most 3), 593 mV at u_bank_line_luma0.u_ram_narrow (43.06, 23.328)
          fail drop/VSS: 32.454 % (at most 3), 227 mV at u_bank_ctu_luma0.u_ram_wide (121.4, 44.064)
  PASS  gatesim      24 of 24 items passed, 4782 s
  PASS  exceptions   3 of 3 items passed, 5090 s
  PASS  constrained  19 of 19 items passed, 5092 s
  PASS  clocks       16 of 16 items passed, 5092 s
  PASS  sdc          23 of 23 items passed, 5093 s
  PASS  drc          3 of 3 items passed, 6028 s
  PASS  mutants      2 of 2 items passed, 6158 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_pair32_cycles: 516 (at most 512) [open: 516 cycles a pair in the workload run against 512; the first pair of each CTU comes 13 to 20 cycles after the CTU_END before it, 525 to 532 cycles in all]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ccp (not signed off): 25 passed; failed: ir; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: power 158.3 mW on the workload at TT, setup slack -4.7 ps, hold
slack +7.1 ps, wire length 918,205 um, 58,334 synthesized cells, die
45,697 um2, 97,837 timed endpoints. DRC ran on 96 of the die's 480 windows,
as sign-off draws them, and passed; LVS, routing, crossings, gate-level
simulation (24 runs), coverage and mutants passed. The antenna check does
not apply, since the kit has no antenna rules.
The worst IR node sits at the supply pin of ``u_bank_line_luma0.u_ram_narrow``;
one M9 strap between bump columns carries 30 mA (``ir/VDD.current.csv`` of
the run).
