place-7: no barred cells, and the routed design to GDS
======================================================

With the barred cells set before the floorplan's repair, the placed DEF holds
none of them, and placed setup closed at SS on ideal clocks. The same run went
on to GDS (``make final``, ``make gds``) on the RTL of 58,086 cells and 16,732
flops.

=================================== ===========
Figure                              place-7
=================================== ===========
setup WNS placed, ideal (ps)        +0.19
setup TNS placed (ps)               0
hold WNS placed, ideal (ps)         -8.1
cell area placed (um2)              12,861
utilization placed, macros in       70.6%
floorplan check                     pass
clk latency at SS (ps)              261 to 296
clk skew (ps)                       34.9
setup WNS after the tree (ps)       -82.5
hold buffers                        4,861
setup WNS at global route (ps)      -94.1
global route overflow (tracks)      4,683 (2,843 on M6)
router violations                   0
setup WNS, extracted (ps)           -82.9
setup TNS, extracted (ps)           -19,544
hold WNS, extracted (ps)            +0.2
slew faults (120 ps)                8, worst 125.4 ps
design area, macros in (um2)        31,457 (73%)
=================================== ===========

The placed paths with least slack are logic: a lane multiplier's
``product_low[17]`` (+0.19 ps), ``u_param.s8_offset_scaled[22]`` (+1.6 ps) and
``u_fusion.stage2_weighted[72]`` (+2.2 ps).

Once the tree is built, the misses are led by the enables of clock gates, for
example ``cmd_data[63]`` to ``u_seq.g_entry[3].u_entry_gate.u_icg`` (-82.9 ps
extracted) and ``u_writeback.u_luma_head_gate.u_icg/ENA``. The tree reaches
the clock gates well before the registers behind them, and the command input
passes logic before its first register, so these paths have the least time.
The tree, the clock gates' place in it and the SRAM clock pins are the next
work. The 256x32 and 256x128 macros have no layout in the kit, so the merged
GDS holds them as empty cells.

A rebuild from an empty build folder, one stage at a time, gave the same
figures to the last digit. Its stage times on 8 threads:

========== ======
Stage      Time
========== ======
synth      59 s
floorplan  77 s
place      117 s
cts        65 s
route      146 s
final      32 s
gds        about 40 s
========== ======

The place time holds the DEF, the timing report and the picture. The routed
design has 89,217 cells besides fill and taps, 20.8% of them SLVT (limit 32%),
24.1% LVT and 55.0% RVT.
