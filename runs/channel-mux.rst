channel-mux: read buses through the macro channels
==================================================

On route-10 every reader of the banks had its own mux over all ten read
registers: the lane FIFO, the neighbor unit's sample picks and chroma word,
the write-back's merge reads, and four 160-bit copies into the line banks.
So 1,300 to 1,600 signal nets crossed each of the middle macro columns, M6
was the busiest layer on the global routes, and ci-dry-1's worst setup path
ran from the merge register across the field to ``line_luma1``.

In this run each bank's read register bits are bound to the channel that
their macro faces, and each channel selects the word or sample of its own
banks for every reader. The lane and line-copy buses pass from channel to
channel toward their reader. The neighbor and merge-read buses first did the
same, but their readers stand in the spine, and on the first placement the
neighbor's ``pair_chroma`` and ``luma_first`` ends missed by up to 157 ps
(placed WNS -186 ps). Their parts now go from each channel to the reader,
which ORs them, and the placed layout then missed by 40.5 ps in the fusion
unit and the IPF. Synthesis keeps the stages as modules, so their cells are
found by instance name. The run started from a new synthesis (57,945 cells
and 18,343 registers, against 58,354 and 18,404) and went to global route
on 4 threads in build/ccp.

``make field-crossings`` counts nets whose pins lie on both sides of a
column. On the global routes::

  column   x span (um)        nets across
  0          10.16 -   26.88  90
  1          38.88 -   47.24  482
  2          47.24 -   63.96  382
  3          75.96 -   92.68  368
  4          92.68 -  101.04  485
  5         113.04 -  129.76  399
  6         129.76 -  146.48  688
  7         158.48 -  166.84  385

Column 6 lies between channels c and d, which the lane, merge and copy
buses all cross.

=============================================== ================== ==================
Figure                                          route-10           channel-mux
=============================================== ================== ==================
nets across columns 0 to 7, placed              901, 1434, 1372,   69, 546, 389,
                                                1410, 1598, 1130,  410, 499, 619,
                                                863, 332           927, 355
nets across columns 0 to 7, global routes       886, 1391, 1353,   90, 482, 382,
                                                1300, 1613, 1137,  368, 485, 399,
                                                858, 328           688, 385
first global routes, overflow                   87,581 tracks      59,798 tracks
after rip-up, tracks over adjusted capacity     411                295
after the last repair, same                     67                 3,557
M6 usage, global routes                         35.0%              25.2%
wire length, global routes                      1,073,250 um       1,040,101 um
buffers / inverters, placed                     10,484 / 21,092    8,906 / 20,575
buffers / inverters, global routes              24,660 / 20,747    19,880 / 20,846
placed repair, WNS / failing ends               +5.1 ps / 0        -47.1 ps / 163
global routes, WNS / TNS                        -26.2 / -238.9 ps  -77.7 / -11,902 ps
global routes, hold WNS                         +10.0 ps           -4.6 ps
east region density, placed                     62.6%              79.3%
channel densities, placed                       59.3 to 67.1%      10.4 to 28.0%
=============================================== ================== ==================

The buffer counts include the clock tree and hold buffers after the global
route. Timing figures are from the flow's reports at SS with ideal clocks on
the placed layout and propagated clocks on the global routes.

The crossings and the congestion of the first routes fell as planned, but
the layout got worse after repair, for two reasons. First, the channels
emptied and the east region filled. Before, 59 to 67% of each channel's rows
held cells. With the channel regions in place the placer appears to keep
cells outside a group out of its boxes, so the channels hold little beyond
their groups and the east region rose from 62.6 to 79.3%, over the 70% that
the floorplan check allows. The trials below confirm this. Second, the sequencer moved east with the lane
FIFO (1,131 of its cells in the east region, 275 before). Its region compare
on the write-back head beats now makes a round trip from the write-back near
the west strip to the east region and back in one cycle, and that is the
worst path on the global routes::

  Startpoint: u_writeback.luma_head_row[1]$_DFF_P_
  Endpoint: u_writeback.chroma_head_col[3]$_DFF_P_
                              -77.65   slack (VIOLATED)

Two trial placements followed, with the same netlist, each measured on a
copy of its placed database. With the channel regions made SUGGESTED in
place of INCLUSIVE, the placement came out the same (same densities,
crossings and repair result). Without channel regions it passes the
floorplan check, and the repair of placement ends at +28.5 ps with no
failing end, but more nets cross the field:

=============================================== ================== ==================
Placed figure                                   channel regions    no channel regions
=============================================== ================== ==================
nets across columns 0 to 7                      69, 546, 389,      884, 802, 740,
                                                410, 499, 619,     537, 867, 1079,
                                                927, 355           837, 401
east region density                             79.3%              59.2%
channel densities                               10.4 to 28.0%      56.2 to 65.0%
repair of placement, WNS / failing ends         -47.1 ps / 163     +28.5 ps / 0
=============================================== ================== ==================

So a region of either type keeps the cells outside its group out of its
boxes, and the placer then crowds them into the east region.

In the run itself, the post-route repair met 1,613 failing ends in the dense east region
and left 3,557 tracks of overflow. The next steps are a binding that leaves
room for other cells in the channels (for example a region over only part of
each channel's rows, or placing the groups and then releasing them), and a
register on the hold decision or its compare moved next to the write-back,
which needs the same ordering rules as now.

Function on the final RTL: ``make function`` passes lock, design, bench (16
of 16), coverage and mutants, with the survivors 98 and 99 of ci-dry-2;
``bench_pair32_cycles`` stays 516 and ``bench_latency_cycles`` 34.

Not run: detailed routing of this layout, sign-off's timing, equivalence
and gate-level simulation of the new netlist, the early sign-off, and the
scan and reset simulations. The floorplan check ran on the placed layout
only, and fails on the east region.
