clock-1: gate copies and wire estimates that forecast extraction
================================================================

route-10 missed the skew limit over all ``clk`` sinks by 16.7 ps (76.7 ps,
from 276.9 to 353.5 ps at SS), and the registers alone spread over 65.2 ps.
We read the arrival of every sink at SS and FF on the extracted route-10
layout, with the path of each through the tree, and found three causes. The
runs clock-1a to clock-1c start from the placement of route-10 and go through
the final stage on 4 threads; each adds one fix to the one before.

Causes
------

**Gated subtrees.** 71 clock gates drive more than 16 registers, 10,120
registers in all. Each gate stood where placement had put it, up to 80 um from
its registers, and drove a subtree of up to three buffer levels, which the tree
builder balanced only coarsely against the rest of the tree. These subtrees
made the late tail. The 194 registers of ``u_writeback.g_merge[1].g_ring[1]``
came at 333 to 354 ps, behind a gate at (62, 104) whose registers sit near
(68, 155), while the registers behind gates of ten came at 288 to 311 ps.

**Estimates.** The tree was built and the global-route repairs were timed on
the platform's per-layer wire values, while the final timing extracts with
the rules. On clock-1a the registers came out 12 ps earlier after extraction
than on the tree step's estimates, by 18 ps in the east (x of 160 um and more)
and by 1 ps in the west, so a tree balanced at the tree step turned into a
west-to-east gradient of 27 ps once routed. The leaf stages agreed within
1 ps; the difference sat in the upper stages, about 2.7 ps each in the east.
Read with the extraction rules, the same tree-step layout foretold the routed
arrivals within 0.9 ps on average (standard deviation 6.9 ps, against 9.9 ps
on the per-layer values).

**SRAM lead on the global routes.** The macros were tuned on the global routes
to 38 ps, because those estimates had read 3 ps short of extraction. With
estimates that forecast extraction that margin overshot: on clock-1b seven
pins came out 41 to 49 ps ahead of their registers.

Checked and not a cause:

* Clock nets are not longer than the tree assumed. The two-pin trunk nets of
  route-10 are 1.03 times the distance between their pins, and the trunks
  stay on M6 and M7 (``make check-clock-layers`` passes on every run here).
* No clock cell changes after the tree step: all 2,649 clock cells of
  clock-1a have the master that the tree step gave them.
* One run built the tree with no skew to spend on timing and fixed every
  clock gate once the tree was built. At the end of the tree step it had the
  same arrival at every sink and the same size for every gate as clock-1a, so
  the tree's skew is not spent on purpose, and the sizes of the gate copies
  (ICGx1 to ICGx5 in three Vt flavors) are the tree builder's own. That run
  was stopped in global routing.
* The port path of route-10 (``scan_in[0]`` to ``u_writeback.chroma_write``)
  does not sit on a branch that drifts between corners. That register's clock
  comes 13.5 ps after the mean at SS and 13.3 ps after it at FF. Its 42 ps
  early at SS and 49 ps late at FF are the late and early derates on about
  300 ps of latency, taken against the port's reference at the mean.
* The tool's own tree repair on the global routes of clock-1a undid its one
  round, which cut the skew from 87.1 to 84.6 ps and cost 28 ps of hold.

Fixes
-----

* ``flow/cts_pre.tcl`` copies every clock gate whose registers do not fit one
  group of 16 within 24 um, in place of only those with an enable slack under
  150 ps: 78 gates into 1,291 copies, each at the centre of its group.
* ``tools/wire_estimates.tcl`` reads the extraction rules, so that the tree
  step and the global-route step time wires as extraction will.
  ``flow/cts_pre.tcl`` and ``flow/route_pre.tcl`` source it.
* ``flow/global_route_post.tcl`` tunes the SRAM clock pins to 35 ps on the
  global routes.
* ``make clock-report`` also gives the registers' spread and the arrivals
  behind clock gates, of the other registers and of the macros, and with
  ``CLOCK_CORNER=fast`` the same figures at FF.

Results
-------

Clock figures are from ``make clock-report`` on the extracted layout (SS, late
derate) and, for FF, with ``CLOCK_CORNER=fast``. Tree-step figures are the tree
builder's own. West, middle and east are the registers left of x = 80 um,
between 80 and 160 um and right of it. Setup and hold are the flow's final
report, not sign-off; the overflow is that of the last incremental global
route, over the adjusted capacity.

================================== =========== =========== =========== ===========
Figure                             route-10    clock-1a    clock-1b    clock-1c
================================== =========== =========== =========== ===========
gate copies                        14          1,291       1,291       1,291
clock buffers (clk)                1,103       592         709         709
clock wire at the tree step (um)   44,549      35,990      28,158      28,158
tree step latency (ps)             280 - 312   271 - 307   258 - 286   258 - 286
tree step skew (ps)                31.6        36.0        27.7        27.7
largest clock slew, tree step (ps) 64.3        48.2        46.8        46.8
insertion at SS (ps)               353.5       354.8       334.6       335.5
skew, all sinks at SS (ps)         76.7        82.6        78.6        75.0
registers alone at SS (ps)         65.2        75.5        52.9        53.3
registers, 1st to 99th pct. (ps)   46.1        43.5        37.4        36.7
west, middle, east means (ps)      325/311/302 318/304/291 310/298/291 309/297/292
insertion at FF (ps)               214.8       215.1       206.8       206.9
skew, all sinks at FF (ps)         50.5        54.9        54.3        51.5
registers alone at FF (ps)         43.2        54.9        42.8        42.2
SRAM pins 30 to 40 ps ahead        13 of 20    13 of 20    13 of 20    14 of 20
SRAM leads (ps)                    19.4 - 39.0 19.5 - 40.7 31.2 - 49.0 31.7 - 43.7
hold buffers after the tree        6,397       3,134       2,883       2,883
hold buffers, final layout         11,821      5,749       7,316       7,406
setup WNS, flow (ps)               +2.2        +10.1       +10.3       +12.1
hold WNS, flow (ps)                +10.1       +10.0       +11.2       +11.4
global-route overflow (tracks)     67          59          337         316
router violations                  0           0           0           0
design area (um2)                  32,593      32,377      32,218      32,190
SLVT share                         22.6%       26.3%       not read    20.6%
================================== =========== =========== =========== ===========

The copies alone (clock-1a) took the gated subtrees out of the late tail,
halved the hold buffers and cut the tree's wire by a fifth, but the gradient
from the estimates grew, so the extremes got worse. The forecast (clock-1b)
brought the tree step within 2.6 ps of the routed arrivals on average
(standard deviation 5.3 ps), took 20 ps off the insertion delay and 12 ps off
the registers' spread. Tuned to 35 ps on the global routes (clock-1c), 14 of
the 20 SRAM pins came out in their window and the other six 40.4 to 43.7 ps
ahead, and the skew over all sinks fell to 75.0 ps.

What is still open
------------------

The skew over all sinks still misses the limit, by 15.0 ps on clock-1c. The
registers alone spread over 53.3 ps, so no SRAM lead of 30 to 40 ps fits
under 60 ps beside them. At the tree step of clock-1b they already spread over
45.7 ps by the timer (29.2 ps from the 1st to the 99th percentile), where the
tree builder counts 27.7 ps. The latest are the write-back's registers at the
west edge, whose upper stages route about 2 ps slower each than forecast,
10 ps over the whole path; the forecast has no coupling to the read buses
over the macros, which may be the cause.
The lead window was therefore left as it is. Moving it would not close the
skew, and its hold cost was not measured.

The layer check counts a net that feeds clock gates as a leaf net, as it did
before. With every large gate copied, more of the tree ends in gates, so the
trunk held to M6 and M7 fell from 16.0 to 5.7 mm. Read strictly, with the
gates counted as part of the tree, the nets that feed only gates and buffers
lay 4.4 mm on M2 to M5 on clock-1c (642 pieces over 2 um), and route-10
broke that reading too (212 pieces). The check and the layer rule of the
router were left as they are.

Sign-off and checks on clock-1c
-------------------------------

``signoff run signoff/ccp.toml -j 4 --only slack,electrical,clocks`` on the
routed clock-1c layout::

  PASS  electrical   13 of 13 items passed, 1022 s
  FAIL  slack        36 of 37 items passed, 1026 s
          fail pending/*: nothing fails under the pending row ccp:slack: remove the row

Setup and hold are met in both modes at both corners, the port path of
route-10 included, so the open item on slack no longer holds for this layout.
The clocks check (slew at the clock pins and the port registers' distance
from the mean) had not ended 57 minutes into the run, with its audit of the
shift mode at SS still going, and was stopped. It is unchecked on clock-1c.

``make scan-sim`` on the routed netlist shifts through all 17 chains (18,404
scan flops), the gate copies included. ``make equiv`` on the same routed
netlist gave no answer (exit 2): the prover found no relation between the
registers of the netlist and the RTL, and asked for the reset to be named.
That is not a pass, so the equivalence of the layout with its 1,291 gate
copies is unchecked. route-9 had been proved on its placed netlist only.

Not run: the rest of sign-off (routing, LVS, DRC, power, IR and the checks on
the RTL), on any of these layouts. The global-route overflow rose from 67 to
316 tracks over the adjusted capacity, every edge with free tracks, and
detailed routing closed without violations.
