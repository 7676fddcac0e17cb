place-6: target density 0.60, barred cells at the floorplan
===========================================================

The target density went from 0.62 to 0.60, after place-5 put one channel at
70.1%, and the repair after detailed placement got the flow's list of barred
cells. The RTL changed twice while the run went on, so the routed figures
(``make final``) and the placed ones (``make place`` right after) come from two
versions of it.

================================ ===========
Figure                           place-6
================================ ===========
cells after synthesis            58,086
flops                            16,732
setup WNS placed, ideal (ps)     -32.3
setup TNS placed (ps)            -3,778
hold WNS placed, ideal (ps)      -11.2
utilization, macros included     70.6%
densest channel                  66.1%
floorplan check                  pass
================================ ===========

Routed, on the version before (the same flow settings):

================================ ===========
Figure                           final-2
================================ ===========
clk latency at SS (ps)           255 to 295
clk skew (ps)                    39.5
hold buffers                     5,115
global route overflow (tracks)   6,069
router violations                0
setup WNS, extracted (ps)        -66.3
setup TNS, extracted (ps)        -27,721
hold WNS, extracted (ps)         +1.0
slew faults (120 ps / 60 ps)     10, worst 171.3 ps
design area, macros in (um2)     31,572 (73%)
================================ ===========

The placed DEF still held 2,019 cells that the flow bars (``INVxp33`` 1,148,
``NOR2xp67`` 254, ``NAND2xp67`` 174). None came from synthesis; the
floorplan step's own timing repair made 5,844 of them before any step had set
the list. ``flow/floorplan.tcl`` now sets it first.
