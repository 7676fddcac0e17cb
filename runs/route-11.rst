route-11 and route-12: the closure changes together
====================================================

The grid (pdn-1), the throughput fix (throughput-1), the scan reorder and
spare cells (scan-1), the clock tree changes (clock-1) and the read buses
through the macro channels (channel-mux) were each judged on their own
runs. We laid them out together, step by step, with the committed flow at
8 threads from synthesis to the final stage, on the fixed outline.

=========== ============================================================ ==========
Run         Contents                                                     Commit
=========== ============================================================ ==========
route-11a   grid, throughput, scan reorder and spares                    4c22f81
route-11b   route-11a with the clock tree changes                        2758d5e
route-11    route-11b with the read buses through the channels, unbound  e817d1a
route-12    route-11 with the scan reorder fixed (below)                 2e4b13e
=========== ============================================================ ==========

Read buses without channel regions
----------------------------------

Run channel-mux bound the read registers and the channel stages to regions
over the channels, and the placer then kept every other cell out of them:
the east region rose to 79.3% and the layout missed by 77.7 ps on the
global routes. For route-11 the stages and read registers are left to the
placer. Their only neighbors are the macro pins and the next stage, so they
still gather in the channels (``doc/placement.png``). Against route-11b,
which has a mux for each reader, the nets across the middle columns fell by
a third to a half::

  column            0    1     2     3     4     5    6    7
  route-11b        843 1481  1299  1091  1362  1071  789  370
  route-11         875  761   703   519   800   800  804  518

Binding the stages by region is therefore not in the flow. The channels of
the specification's region table hold the stages as planned, but by
placement alone, and the floorplan check holds every region to 70%.

================================== ============= ============= ============= =============
Figure                             route-11a     route-11b     route-11      route-12
================================== ============= ============= ============= =============
setup / hold, flow report (ps)     +5.8 / 11.7   +14.6 / 10.1  +22.9 / 10.0  +30.0 / 10.7
global-route overflow (tracks)     214           76            13            16
router violations                  0             0             0             0
tree step skew (ps)                not read      41.7          27.1          27.1
skew, all clk sinks at SS (ps)     not read      75.6          81.2          82.2
registers alone at SS (ps)         not read      60.1          50.0          51.0
insertion at SS (ps)               not read      335.3         317.4         318.4
densest region, routed             not read      72.2%         68.1%         68.5%
================================== ============= ============= ============= =============

A scan output taken over by the reorder
---------------------------------------

Sign-off's equiv check failed on route-11: 22 registers of the write-back's
merge data had a next state that differed from the synthesized netlist.
Its gate-level workload run failed too, at cycle 4276 on one sample. The
placed netlist passed the same check, and the tree stage's netlist failed
it, so we probed the tree stage between its steps. The D cone of
``u_writeback.g_merge[0].data[10]`` had lost ``g_ring[1].mask[1]`` and
gained ``g_luma_set[1].g_row[79].sample[2]``, and the change came in the
scan reorder::

  PROBE post_start: load_slew26020/A net net26003 driver u_writeback.g_merge\[0\].g_ring\[1\].mask\[1\]$_DFF_P_/QN
  PROBE after_scan_reorder: load_slew26020/A net _011729_ driver u_writeback.g_luma_set\[1\].g_row\[79\].sample\[2\]$_DFF_P_/QN

Placement repair had put ``load_slew26020`` on the output of
``mask[1]``, and it drove ``scan_out`` of a chain and merge logic. The
reorder took every buffer ahead of a scan output for the port's own buffer
and joined its input to the new end of the chain. It now does so only for a
buffer that drives nothing but the port, and gives the port a buffer of its
own otherwise (commit 2e4b13e). On route-12 the equiv check passes on the
tree stage's netlist, and the whole sign-off judges the final one (run whole-3).

Two other tries came before the cause was found, and neither helped, since
neither touched the reorder. The router's option that keeps logic as it is
left the repair unchanged (403 cones rebuilt, as before), and setup repair
without pin swaps and cone rebuilding still failed on the same 22 registers.

Not run on route-11a, route-11b and route-11: the whole sign-off. Sign-off's
slack check passed on route-11 (setup +23.8 ps, hold +9.8 ps) and its IR
check could not run there, because the workload failed on the netlist.
