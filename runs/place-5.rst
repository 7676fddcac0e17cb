place-5: stacked SRAMs apart, and the routed result
===================================================

route-1 showed that abutted 256x32 macros cannot be routed, so the macro
placement now leaves 0.48 um between them. The run went on through the clock
tree, routing and the final report.

Placed, with the clock still ideal::

  wns max -33.3
  tns max -4411.4
  wns min -12.1

That meets the bar for placed timing (-34 ps), by 0.7 ps. The floorplan check
failed once more on a channel density, by a hair::

  FAIL density channel_south_2: 70.1% of 671 um2 of rows (x 101.0 to 113.0, y 2.2 to 86.6)

The routed design had no router violation left, and the final report, with
parasitics extracted, gave:

=============================== ==========
Figure                          place-5
=============================== ==========
clk latency at SS (ps)          256 to 288
clk skew (ps)                   31.5
setup WNS after the tree (ps)   -54.9
setup WNS at global route (ps)  -47.0
global route overflow (tracks)  5,078 (2,834 on M6)
router violations               0
setup WNS, extracted (ps)       -44.8
setup TNS, extracted (ps)       -16,969
hold WNS, extracted (ps)        +3.9
design area, macros in (um2)    31,424 (73%)
=============================== ==========

The first final report stopped in the drop analysis because M8 and M9 have no
resistance in the platform; ``flow/final_pre.tcl`` now gives
them the extraction rules' values. Two faults are still open in the report:
one data pin at 148.8 ps of slew against 120 ps (``rebuffer7807/A``), and
six clock buffer inputs in a gated branch at up to 62.9 ps against 60 ps.

The repair after detailed placement ran without the flow's list of barred
cells, and put ``xp`` cells (``HB1xp67``, ``XOR2xp5``, ``NAND2xp33``) into the
design; ``flow/place_repair.tcl`` now sets the list first.
