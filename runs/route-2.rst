route-2: routed clock figures, and what crosses the macros
==========================================================

These runs took the RTL of the registered command port (18,341 flops) to the
final report with the tree of cts-2. Timing below is read again from the
final DEF and the flow's SPEF at SS or at FF alone, with
``constraints/ccp_func.sdc``. The flow's own final report loads both corners
and reads the SPEF once, so its slack is not used here.

Global route capacity and the macro tiers
-----------------------------------------

At a quarter of every layer kept back, place-7 overflowed by 4,683 tracks,
2,843 of them on M6 over the macros, yet routed without a fault. M5 to M7 now
keep a tenth (``flow/route_layers.tcl``). On the same placement that left 506
tracks, 23 of them over the macros and 411 in the spine.

The write-back copies the bottom row of ``ctu_luma2`` into ``line_luma0`` and
that of ``ctu_luma3`` into ``line_luma1``. With ``ctu_luma2`` in the north tier
and ``line_luma0`` at the far west of the south tier, that copy crossed both
tiers. ``ctu_luma1`` and ``ctu_luma2`` changed tiers (``flow/macro_plan.tcl``),
so each copy stays in its tier; the floorplan check still passes.

What crosses
------------

Nets on M6 over a cut through the middle of each macro column, from the routed
DEF of place-7 (south tier):

========== ===== ==========================================================
Cut (x um) Nets  Largest groups
========== ===== ==========================================================
55.6       469   line_luma0 macros to their read registers (136),
                 ctu_luma2 read data to line_luma0 (98)
84.3       711   read data of line_luma0, line_cb, ctu_cb, ctu_luma1 and
                 ctu_luma2 towards the muxes, 25 to 49 bits each
121.4      691   write data from the write-back's merge register to the
                 luma banks (157), luma read data to the lane FIFO mux (76)
========== ===== ==========================================================

The spine of route-3 carries 856 nets across x = 100 um: read data of all
four luma banks (94 to 122 bits each), the line copies and the merge data.
Every bank's 160-bit read data goes to four consumers with a mux of its own
(the lane FIFO in ``u_seq``, two luma and one chroma word in ``u_neighbor``,
two merge ports and the line copies in ``u_writeback``), and the placer puts
each mux near its consumer. So far more than one lane bus and one neighbor bus
cross each tier: the plan's read muxes in the channels need that sharing in
the RTL.

Routed clock
------------

================================== ========== ========== ========== ==========
Figure                             route-2    route-3    route-4    route-5
================================== ========== ========== ========== ==========
leaf clock wire estimated on       M5         M3         M3         M3
repair changes the tree            yes        yes        no         no
SRAM taps tuned again at global    no         no         no         yes
route
tree skew, tree step (no derate)   40.5 ps    29.5 ps    29.5 ps    29.5 ps
register arrivals, SS extracted    289-361    300-369    301-363    --
insertion incl. SRAM pins          361.3 ps   404.5 ps   399.1 ps   407.9 ps
skew incl. SRAM pins               90.6 ps    126.4 ps   120.3 ps   120.3 ps
SRAM pins 30 to 40 ps ahead        4 of 20    2 of 20    1 of 20    4 of 20
setup WNS / TNS at SS              -46.5 ps / 0 / 0     0 / 0      0 / 0
                                   -10.1 ns
hold WNS at FF                     -3.0 ps    +8.9 ps    +7.3 ps    +2.9 ps
overflow after global route        268        282        998        552
router violations                  0          0          0          0
hold cells                         10,643     9,257      9,260      10,908
SLVT share                         18.9%      17.9%      19.6%      21.0%
design area (um2)                  32,268     32,160     32,223     32,391
================================== ========== ========== ========== ==========

route-2 ran the flow as cts-2 left it. Its worst paths were the write-back's
merge data (-46.5 ps, 37 ps of it skew), the neighbor unit's second luma word
from ``line_luma0`` 208 um away, and ``cmd_data`` into ``u_seq.command_ready``
with 86 ps of skew against the port's reference register. route-3 estimated
the leaf clock wires on M3, which carries most of them, and met setup at SS
and hold at FF; route-4 also kept repair from changing the tree
(``SKIP_LAST_GASP``), which narrowed the registers' spread by 7 ps.

The SRAM offsets are the open fault. On placement estimates the tree step put
16 of 20 pins within 10 ps of their aim (route-5), but on route-3 the routed
arrivals of the registers differed from those estimates by -26 to +38 ps
(sd 12.6 ps). The global routes' estimates came far nearer: once extracted,
registers arrived 14.2 ps (sd 3.2) and macro clock pins 10.9 ps (sd 4.0)
earlier than on them. route-5 therefore moved the taps once more after global
routing (``flow/global_route_post.tcl``), but its search stopped at the first
tap that it picked twice, and line_luma1, whose pins face the north edge,
found no early enough tap within 60 um (75 ps late). A search that skips taps
already tried and reaches 100 um brought 11 of 20 pins within 5 ps of their
aim on the global routes of route-5.

Registers spread over about 60 ps after routing, against 30 ps planned by the
tree, so the 60 ps skew over all sinks is missed even before the SRAM pins
count. The late registers (345 ps and more, 472 of them on route-4) are
behind the write-back's clock gates, whose subtrees route long in the west
of the spine.

Not checked here: the trunk layer rule (route-2 left two pieces of 2.4 and
3.2 um on M5), and clock slew (the final reports list leaf-buffer inputs in
the write-back's gated subtrees at up to 72 ps against 60, and four data pins
up to 174 ps against 120).
