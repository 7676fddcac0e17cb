scan-1 and scan-2: chains in clock leaf order, port flops at the mean clock, spare cells
========================================================================================

scan-1 is the committed flow of route-10 with two additions, run on 4 threads
from the floorplan to the final stage in ``build/ccp`` (27 minutes). After the clock tree the scan chains are stitched again
in the order of the tree (``flow/scan_reorder.tcl``), and after global
placement 66 groups of spare cells are placed (``flow/spares.tcl``). The RTL,
synthesis and the outline are those of route-10.

Cause
-----

On route-10 the chains were stitched by location before the tree, so most
neighbors on a chain hung on different clock leaves. Only 32% of the 18,387
links stayed within one leaf, and hold repair at the tree step put 4,545 of
its 6,404 buffers on scan inputs (8,308 of 11,821 in the final layout).

The one setup miss of route-10 came from the same stitch. The first flop of
chain 0, ``u_writeback.chroma_write``, had its clock 42 ps before the port
reference at SS and 49 ps after it at FF. Hold at FF then needed eight buffers
between ``scan_in[0]`` and its SI pin, and at SS they took 276 ps, 3.5 ps more
than the budget left::

  fail setup/func/SS: -0.00346 ns (at least 0), scan_in[0] to u_writeback.chroma_write$_DFF_P_/SI; 1 of 39215 endpoints miss [...]

Fix
---

The post-tree step walks each clock tree depth first and takes the nearest
flop or branch next, so a chain takes one leaf buffer's flops in a row. The
walk over ``clk`` is cut into 16 pieces of equal count, given to the port
pairs west to east by the middle of each piece. Each chain's first and last
flop are taken from the flops whose clock lies within 2 ps of the mean at both
corners on the tree step's estimated wires, nearest to the port and to the
chain end. Buffers left without a load by the old chains are removed (551),
and every scan port keeps or gets one buffer. The step's report::

  [INFO FLW-0954] scan reorder: 18453 links, 17045 of them within one clock leaf; 551 buffers of the old chains removed
  [INFO FLW-0955] scan chains: 17, 18470 flops, lengths 1148 1148 1148 1149 1149 1148 1148 1149 1148 1148 1148 1148 1148 1149 1148 1148 98

The spare groups are 12 cells each (a tie cell, ten gates and one scan flop),
792 in all: 36 groups in the east region, 23 in the channels and 7 in the
spine, at a pitch of about 20 um. Their flops joined the chains, which is
why the chains hold 66 more flops than on route-10.

Results
-------

Hold cells are the repair's ``hold*`` buffers, counted in a DEF of each stage;
one is on a scan input when its chain of hold buffers ends at an SI pin. Slack
is sign-off's (``signoff run signoff/ccp.toml -D build=build/ccp --only
slack,electrical``).

===================================== ============== ============== ==============
Figure                                route-10       scan-1         scan-2
===================================== ============== ============== ==============
scan links within one clock leaf      5,821 (31.7%)  17,045 (92.4%) 17,045
hold buffers after the tree           6,404          1,888          1,888
... on scan inputs                    4,545          71             71
hold buffers after global route       11,809         4,304          4,304
... on scan inputs                    8,296          220            220
hold buffers, final layout            11,821         4,874          4,874
... on scan inputs                    8,308          544            544
setup, ``scan_in[0]`` at SS, func     -3.5 ps        +47.2 ps       met
worst scan port setup at SS, func     -3.5 ps        +6.6 ps        -2.4 ps
worst scan port hold at FF, func      met            +20.9 ps       met
setup WNS, sign-off, func at SS       -3.5 ps, 1 end -1.7 ps, 5     -2.4 ps, 6
hold WNS, sign-off                    met            +9.9 ps        +9.9 ps
global-route overflow, last report    411 tracks     322 tracks     322 tracks
router violations                     0              0              0
design area                           32,593 um2     32,050 um2     32,050 um2
channels over 70% after routing       five (route-9) three          three
===================================== ============== ============== ==============

The scan port figures of scan-1 come from our own timing session on
sign-off's extracted layout and SPEF, with the functional constraints, because
sign-off's reports list only the worst paths; those of scan-2 are sign-off's. The port flops lie within 19 ps of the mean
at SS and 9 ps at FF once routed, no longer within 2 ps. The margin left on
a scan port is about 300 ps of budget less the derate spread between the
reference's late and the flop's early arrival (about 40 ps at SS) and the hold
buffers that the same spread asks for at FF, which at SS took 216 ps on
``scan_in[1]``.

Sign-off on scan-1::

  PASS  electrical   13 of 13 items passed, 980 s
  OPEN  slack        35 of 36 items passed, 984 s
          fail setup/func/SS: -0.001749 ns (at least 0), cmd_data[36] to u_seq.command[36]$_DFF_P_/D; 5 of 39274 endpoints miss, by 0.003029 ns in all
  figures: period_ns=0.6896 setup_slack_ns=-0.001749 hold_slack_ns=0.009949

The five new misses are functional input ports, not scan: ``cmd_data[36]``
(-1.7 ps), ``rec_luma_data[22]`` to both luma entries (-1.1 and -0.1 ps),
``rec_luma_data[86]`` (-0.1 ps) and ``rec_luma_data[15]`` (0.0 ps). They have
the cause that ``scan_in[0]`` had: the early clock of ``u_seq.command[36]``
arrives at 262 ps at SS against the late 323 ps of the port reference, and
four hold buffers sit on its input path. The reference itself moved, from
``u_fusion.ipf_samples[9]`` at 309 ps to a lane register at 323 ps, most
likely because the spare cells changed the legal placement and so the tree.
We did not run the flow without the spare cells to tell the two changes
apart. On route-10 the same ``rec_luma_data[22]`` path already stood within a
fraction of a ps of zero. Functional port registers can't be chosen as the
chain ends are, so these stay with the clock tree's placement of port
registers.

Sign-off on scan-2, whose flow figures matched scan-1 but whose routes differ
in detail::

  OPEN  slack        35 of 36 items passed, 1023 s
          fail setup/func/SS: -0.002387 ns (at least 0), scan_in[1] to u_ipf.g_slot[1].g_top[0].stored[46]$_DFF_P_/SI; 6 of 39274 endpoints miss, by 0.005416 ns in all
  PASS  electrical   13 of 13 items passed, 1020 s

The same five functional ports miss as on scan-1, and ``scan_in[1]`` now
misses too, by 2.4 ps. Its path holds the port buffer and six hold buffers,
the same as on scan-1, where our own session read +6.6 ps. The port buffer's
net carries 3.2 fF here against 0.5 fF there, which costs about 5 ps, and
the rest is the difference between the two sessions. The scan port fix
therefore takes away the clock skew of route-10 but leaves the derate spread,
and with it the hold buffers, so a scan port path has no more than a few ps
of slack at SS. This miss stays open. The specification leaves the scan
ports' budget open, and the constraints give half of the period to the
outside in both modes; a smaller outside share in the functional mode, where
``scan_en`` is held low, would give the port paths room for their hold
buffers. We have not tried it, nor re-choosing the port flops on the global
routes.

Checks
------

* ``make scan-sim`` on the final layout: 17 chains passed, 0 failed.
* ``make check-floorplan`` on the placed layout passes. On the routed layout
  it fails on channel density only (the open item of route-9, now three
  channels at 74.7, 72.1 and 78.9% against 70%); the chains, ``scan_en`` and
  the other rules pass.
* ``make early`` on the placed layout: lock, placement (taps), exceptions,
  constrained and sdc pass (SIGNOFF PARTIAL, 5 passed).

Structure and crossings
-----------------------

``signoff run ... --only structure,crossings`` on scan-1 could not read the
netlist::

  ERROR structure    0 of 1 items passed, 33 s
          error run: yosys exited with 1: .../layout/final.v:429405: ERROR: Failed to detect width for identifier \scan_out_buffer_7!

The reorder had given an added port buffer and its net one name
(``scan_out_buffer_7``), which a Verilog netlist can't hold. The net is now
``scan_out_7_buffered``, and run scan-2 repeated the flow from the tree with
that fix. It gave the same layout figures as scan-1 (the hold counts, the
overflow, the area and the flow's own setup report of +2.98 ps), and on it
both checks pass with no entry for the spare cells::

  PASS  structure    7 of 7 items passed, 80 s
  PASS  crossings    9 of 9 items passed, 263 s

Not checked
-----------

The whole sign-off was not run on either layout. Equivalence and the rtl
check have therefore not yet seen the spare flops, which are registers with
no counterpart in the RTL, and LVS, DRC, IR drop, power and sign-off's clock
checks have not seen the new layout. ``make clock-report`` on scan-2 gives an
insertion delay of 369.1 ps (353.5 on route-10, limit 380), a skew of 81.7 ps
(76.7, limit 60) and 12 of 20 SRAM clock pins in their window (13); the tree
was built again on the changed placement with 66 more sinks, and we have not
looked further into the 5 ps of skew. The SLVT share is 26.3% (``make
check-vt-share``, limit 32%).
