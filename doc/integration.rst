Meissa-CCP integration notes
============================

The chroma predictor ``ccp`` goes into the decoder as a hard macro, one flat
block of 233.766 x 195.480 um with 20 SRAM macros inside, clocked by ``clk``
(1.45 GHz) and ``reg_clk`` (100 MHz), with its supply pins on M9. These notes
tell the top-level owner what the block delivers and what it expects around
it. They describe release 1.5. Each figure names the run that gave it:
the release layout (run layout-15, whose abstract and timing models are
committed in ``views/``) and its whole sign-off (record-9), or, where a
section says so, a release whose figure was not measured again. The open
items at the end say what still misses.

The function and the ports are specified in the *Meissa-CCP specification*
and the *Meissa-CCP interface*. Port names, widths, budgets and handshakes are
defined there and are not repeated here.


Release 1.5
-----------

Release 1.5 mends one fault of release 1.4: the CTU_END copy now waits for
the owner's bottom-row beat behind a waiting beat of the next CTU that steps
aside after the CTU_END. It is laid out anew on the outline and pins of
release 1.4. For the top-level owner the release changes the following:

* Ports, registers, port budgets, resets and derates are unchanged. The
  *Meissa-CCP interface*, section Bottom rows and CTU_END, has a fifth
  decoder rule: every beat of CTU k comes before any start of a later CTU
  that follows a waiting bottom-row beat.
* ``views/ccp.lef`` is the same file as before. The timing models in
  ``views/`` are new, written from the release 1.5 layout, so a top must
  take them and balance its tree again (section Clock insertion gives the
  figures of release 1.3, which were not measured again).
* Power is 92.39 mW in the workload at TT, the logic 34.01 mW, and the
  static drop 1.47% on the worse rail (record-9).
* The scan chains are stitched again: 18,493 flops, 1,149 or 1,150 on each
  ``clk`` chain and 98 on chain 16, so a top must take the chain file of
  release 1.5.

Release 1.4
-----------

Release 1.4 (commit 7d83540) mended the write-back's handling of bottom-row
beats around CTU_END and was laid out anew on the outline and pins of
release 1.3. What it changed at the ports stands in release 1.5: a
bottom-row beat that waits for a CTU_END copy is set aside and the port's
later beats pass it, a column's bottom-row beats after its CTU_END wait for
that copy, and the decoder keeps the rules of the *Meissa-CCP interface*,
section Bottom rows and CTU_END. Its timing models, power (92.48 mW,
record-8) and scan chain file (18,489 flops) are replaced by those of
release 1.5 above.

Release 1.3
-----------

Release 1.3 has the RTL and function of release 1.2 in a new layout whose
clock tree is built by the project's own scripts (*Meissa-CCP
specification*, section Clock tree). The ports, registers, port budgets,
resets and derates are those of release 1.2. For the top-level owner the
release changes the following:

* The outline, the pins and the abstract footprint stay as they were.
  ``views/ccp.lef`` is the same file as in releases 1.0 to 1.2.
* The timing models in ``views/`` are new, written from the layout of
  release 1.3, and the clock insertion delay has moved again (section Clock
  insertion), so a top balanced to the models of 1.2 must be balanced again.
* Power is 91.79 mW in the workload at TT against 93.84 mW (section
  Power), and the static drop 1.90% on the worse rail (section Power).
* The clock tree has 464 buffers against 742, and its wire by layer is
  in ``doc/clock_wire_length.rst``.
* The scan chains are stitched again on the new tree, with the same lengths
  as in release 1.2 (section Scan).
* The spare cells are those of release 1.2, all 792 free (section Spare
  cells).

Release 1.2
-----------

Release 1.2 has the function of release 1.1 in a new netlist and layout that
draws less power. Each SRAM macro's clock now passes a gate that opens only
for the bank's accesses, the logic has more clock gates, and fewer cells are
SLVT (*Meissa-CCP specification*, section Clock gating and power). The ports,
registers, port budgets, resets and derates are those of release 1.1. For
the top-level owner the release changes the following:

* The outline, the pins and the abstract footprint stay as they were.
  ``views/ccp.lef`` is the same file as in releases 1.0 and 1.1.
* The timing models in ``views/`` are new, written from the layout of
  release 1.2. The clock insertion delay has grown, so a top balanced to the
  models of 1.0 or 1.1 must be balanced again (section Clock insertion).
* Power and supply current are lower, 93.84 mW against 161.0 mW in the
  workload at TT (section Power).
* The scan chains are stitched on the new clock tree, so their lengths and
  the polarity at each ``scan_out`` differ from release 1.0 (section Scan).
* The block has its own spare cells again, all 792 free (section Spare
  cells).

The GDS, netlist, parasitics and DEF come from ``build/ccp`` as before.


Release 1.1
-----------

Release 1.1 (commit 36fe592) is a metal-only ECO of release 1.0 (commit
0a09f05) with one change of function: an accepted START with mode 3, or with
a width or height code of 5 to 7, also sets RESERVED_CMD (STATUS bit 17).
The *Meissa-CCP interface* marks the change in its sections Register port
and Commands, and release 1.2 keeps it. The ECO's stage, patches, sign-off
configuration and views are not part of the main line. Both earlier releases
are rebuilt from their own commits, and ``make signoff`` at commit 36fe592
builds and judges both.


Views
-----

``make views`` writes every view from the final database into
``build/ccp/views`` and starts no stage of the flow. The abstract and the
timing models are also committed in ``views/``, and the sign-off run holds the
committed copies equal to the ones just built. ``make update-views`` copies a
new build over them.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 36 34

   * - View
     - File in build/ccp/views
     - Committed
   * - LEF abstract
     - ``ccp.lef``
     - ``views/ccp.lef``
   * - Liberty, functional mode, SS, TT, FF
     - ``ccp_func_ss.lib``, ``ccp_func_tt.lib``, ``ccp_func_ff.lib``
     - ``views/``
   * - Liberty, scan shift mode, SS, FF
     - ``ccp_shift_ss.lib``, ``ccp_shift_ff.lib``
     - ``views/``
   * - netlist with scan
     - ``ccp.v``
     - no
   * - parasitics, SS, TT, FF
     - ``ccp_SS.spef``, ``ccp_TT.spef``, ``ccp_FF.spef``
     - no
   * - DEF, GDS
     - ``ccp.def``, ``ccp.gds``
     - no
   * - constraints of each mode
     - ``ccp_func.sdc``, ``ccp_shift.sdc``
     - no (sources in ``constraints/``)
   * - scan chain order
     - ``ccp_scan_chains.txt``
     - no

ASAP7's extraction rules hold one RC model, so the three SPEF files are one
extraction under three names. The SDC files are the mode constraints as the
timer read them on the routed block, with every port budget already turned
into an input or output delay against a register clock pin near the mean
arrival.


Outline and pins
----------------

The block is 233.766 um wide and 195.480 um high, with its origin at the
lower left corner. Signal pins stand at the die edge, 24 nm wide on M4 and
M5 and 32 nm wide on M6 and M7.
Buses alternate between two layers bit by bit (``rec_luma_data[0]`` on M4,
``[1]`` on M6 and so on), so that neighboring pins keep their spacing.

.. list-table:: Pins by edge (positions along the edge from the origin, um), release-1.0
   :header-rows: 1
   :widths: 10 42 20 28

   * - Edge
     - Ports
     - Position
     - Layers
   * - west
     - ``rec_luma_*`` (194 pins)
     - 2.5 to 125.5
     - M4, M6
   * - west
     - ``rec_chroma_*`` (106 pins)
     - 126.1 to 193.0
     - M4, M6
   * - east
     - ``conv_*`` (82 pins)
     - 2.7 to 97.2
     - M4, M6
   * - east
     - ``pred_*`` (84 pins)
     - 98.3 to 192.7
     - M4, M6
   * - north
     - ``clk``, ``rst_n``, ``cmd_*`` (68 pins)
     - 167.1 to 197.8
     - M5, M7
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_*`` (73 pins)
     - 198.3 to 231.4
     - M5, M7
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out`` (35 pins)
     - 5.4 to 228.3
     - M5, M7

The pin table is read from the abstract of release-1.0. The abstract of
release 1.2 is the same file, and so is the one of route-12, so no pin has
moved since.

VDD and VSS are pins on M9 only. They are vertical straps 1.6 um wide from
y = 2.151 to 193.329 um, 42 of each net, 5.4 um apart for each net and
alternating between the nets (VSS from x = 4.06 um, VDD from x = 6.76 um).
Route-10 had one more VDD strap of 0.4 um at the west edge, which the grid
has not had since route-12. The abstract blocks M1 to M8 over the whole
block, since the block's own signals and grid use them all, and leaves M9
open between the supply pins. The top must therefore route no signal across
the block, and it feeds the supply pins from the bumps above them or with
its own M9 straps on the same tracks.


Timing models
-------------

Each model is written on the routed block with its extracted parasitics, one
corner in a session of its own, from the mode's constraints without the port
drivers (``constraints/ccp_views_func.sdc`` and ``ccp_views_shift.sdc``).
With several corners in one session the fast model would take the slow
clock-to-output, and a driver on the clock port would be counted into every
arc, so both are avoided.

A model holds, for each input bit, setup and hold tables against ``clk`` or
``reg_clk`` over the data and clock transitions, for each output bit the
latest and earliest clock-to-output over clock transition and load, and on
each clock pin its insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), minimum period and pulse width.

The derates split between the block and the top as follows. Setup and hold
already contain the block's derates, so the top must not derate the model's
checks (no ``set_timing_derate -cell_check`` on ``ccp``). Clock-to-output and
the insertion delays are underated, and the top's own cell derates apply to
them as to any cell. With the derates this block closed with, that gives
the flat block's figures within a few ps, on the safe side, because the
top's cell derate then also covers the wires inside an arc. For example, the
SS model of release-1.0 gives ``pred_data[3]`` a rising clock-to-output of
404.2 ps at 4 fF (plus the pin's own 0.29 fF), which the top derates to
444.6 ps. The flat block, timed by the router's timer on the final database
and SPEF of release-1.0 with the same constraints, has 442.2 ps, and 403.8 ps
without derates.

``rst_n`` and ``reg_rst_n`` are asynchronous and enter through two-flop
synchronizers. In the block they are bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (689.6 ps) from the pin, with no
hold relation. The models give them setup arcs into the first synchronizer
stages instead. The top should not time them as synchronous paths but give
them the same bound.

In the functional mode ``scan_en`` is held at 0 by case analysis, so its
models have no arcs on it, and the ``SI`` paths of the scan flops are not
timed. The models leave out path exceptions given with ``-through`` or
``-to``. At the ports that touches only ``scan_en`` in the shift mode, whose
paths into the ``reg_clk`` flops and clock gates the block bounds by one
``reg_clk`` period and does not check for hold. The shift models hold
ordinary setup and hold arcs there instead, which are tighter.


Port budgets
------------

The budgets are counted from the mean clock arrival at the block's registers.
In picoseconds, for the two modes:

.. list-table:: Time outside the block (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - func in
     - func out
     - shift in
     - shift out
   * - ``rec_*``
     - 310.3
     - 275.8
     - 4,500
     - 4,000
   * - ``conv_*``, ``pred_*``
     - 275.8
     - 275.8
     - 4,000
     - 4,000
   * - ``cmd_*``
     - 379.3
     - 275.8
     - 5,500
     - 4,000
   * - ``reg_*``
     - 5,000
     - 5,000
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out`` 0 to 15
     - 344.8
     - 344.8
     - 5,000
     - 5,000
   * - ``scan_in[16]``, ``scan_out[16]``
     - 5,000
     - 5,000
     - 5,000
     - 5,000
   * - ``scan_en``
     - held at 0
     -
     - 5,000
     -

Every minimum input and output delay is 0. The block meets hold for input
data that changes at the mean clock arrival or later, and its outputs change
no earlier than that.


Clock insertion
---------------

The top balances its tree to the block's insertion delay, so that a top
register that talks to a ``ccp`` port is clocked about when the block's port
registers are. The table gives the models' figures for a rising clock at the
clock pin with a 0 ps transition, before the top's derates, and the mean
arrival at the registers with the block's derates (late and early averaged),
which the model check's timing session printed. That mean is the reference
of the port budgets. The shift models have the same insertion figures as the
functional ones. From release 1.2 to release 1.3 the mean ``clk`` arrival at
SS moved from 280.3 to 307.9 ps and the mean ``reg_clk`` arrival from 88.9
to 61.2 ps, so a top balanced to the figures of release 1.2 must be balanced
again.

.. list-table:: Insertion delay from the clock pin (ps), models of release 1.3 (release layout, record-7)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - clk min
     - clk max
     - clk mean, derated
     - reg_clk min
     - reg_clk max
     - reg_clk mean, derated
   * - SS
     - 267.2
     - 317.8
     - 307.9
     - 53.9
     - 79.6
     - 61.2
   * - TT
     - 210.1
     - 251.4
     - 239.8
     - 40.0
     - 59.2
     - 45.6
   * - FF
     - 179.5
     - 216.9
     - 203.6
     - 32.1
     - 47.9
     - 36.9

``make clock-report`` gives the ``clk`` figures of the flat block over all
18,329 sinks (registers and SRAM clock pins), with the late derate and with
the functional constraints' BUFx2 driving the clock pin, so they lie above
the models' figures. On the layout of release 1.3 the clock arrives at SS
between 319.9 and 364.5 ps (skew 44.6 ps). The earliest sinks are SRAM clock
pins (319.9 to 325.1 ps), each 30.9 to 35.7 ps ahead of the registers that
its macro talks to, and the registers alone spread from 341.6 to 364.5 ps. On
release 1.2 the same report gave 305.7 to 355.5 ps (skew 49.8 ps).


Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each
must stay low for at least 40 ns (four ``reg_clk`` periods) with both clocks
running, and at power-up both are low together for that time. What a reset
of one domain alone does at the ports is given in the *Meissa-CCP interface*,
section Resets.


Registers
---------

The register map and the four-phase handshake are in the *Meissa-CCP
interface*, section Register port. The top drives the register port from a
requester on ``reg_clk``.


Scan
----

Every flip-flop is a scan flip-flop. There are 17 chains, with chains 0 to
15 on ``clk`` and chain 16 on ``reg_clk``. They are stitched in the order of
the clock tree once it is built, so that neighbors on a chain mostly share a
leaf buffer. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan
flop (SDFH) has only an inverted output, so the chain inverts at every flop.
``ccp_scan_chains.txt`` lists the flops of every chain from ``scan_in`` to
``scan_out``, each with its polarity (1 where the flop holds the complement
of the bit that entered at ``scan_in``), and the polarity at ``scan_out``,
which on release 1.2 is 1 on chains 2, 6, 8, 12 and 13 and 0 on the others.
On release 1.5 the 16 ``clk`` chains hold 1,149 or 1,150 flops each, 18,395
in all, and chain 16 holds 98 (layout-15); the table and polarities below
are those of release 1.2.

.. list-table:: Chains of release 1.2 (power-11)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length (flops)
   * - 0, 1, 3, 4, 5, 7, 9, 10, 11, 14, 15
     - clk
     - 1,144
   * - 2, 6, 8, 12, 13
     - clk
     - 1,145
   * - 16
     - reg_clk
     - 98

The 16 ``clk`` chains hold 18,309 flops, of which 66 are the spare flops
(none to eleven on a chain). Chain 16 holds no spare flop. The chains are
stitched in the order of each layout's clock tree, so the longer chains of
release 1.0 were 11 and 15, and a top that loads patterns must take the
chain file of the release it integrates.

Shift runs at 100 MHz on both clocks, with ``scan_en`` high. In the shift
mode ``scan_en`` is timed against ``clk`` with half of its period outside the
block, and into the ``reg_clk`` flops and clock gates it is bounded by one
``reg_clk`` period, because it crosses from ``clk`` there. Every clock gate's
test enable is ``scan_en``, so all registers shift.


Power
-----

Every figure below rests on typical, abstract SRAM models and is an
estimate. Sign-off's power check gives 92.39 mW for the workload on release
1.5, of which the macros draw 58.38 mW and the logic 34.01 mW (record-9);
the other figures of this section are those of the earlier releases that
they name. It gives 91.79 mW for the testbench's workload at TT and 1.45 GHz on release 1.3 (run record-7), of which the twenty SRAM
macros draw 58.35 mW and the logic 33.43 mW; release 1.2 drew 93.84 mW, the
logic 35.46 (power-11). Release 1.1 drew 161.0 mW, and
the 1.1 function's own layout 160.85 mW, of which 122.96 mW in the macros
(power-1). Both the power check and the drop analysis add the
specification's macro powers, 3.0 mW for each 256x128 and 1.2 mW for each
256x32 macro (42 mW in all), to each macro's Liberty power.

Most of the saving comes from gating each macro's clock, and it rests on the
macro model, which charges the clock pin on every edge whatever ``ce_in`` is
(*Meissa-CCP specification*, section Clock gating and power). A compiled
SRAM that gates its own clock on chip enable would save far less.

``scripts/power_corners.tcl`` gives the final layout's power in each mode
and corner from the cells' Liberty power alone, with the workload activity
of sign-off's power check in the functional mode. Shift has no testbench
run, so there every net is taken to toggle in half of the cycles, which is an
estimate, and every clock gate is open on ``scan_en``.

.. list-table:: Power by mode and corner (mW), release 1.3 layout with record-7's workload activity (release 1.2 in brackets, power-11)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - functional, Liberty power
     - 1.45 GHz
     - 44.61 (46.84)
     - 50.06 (52.09)
     - 60.24 (62.79)
   * - functional, with the 42 mW of fixed macro power
     - 1.45 GHz
     - 86.6 (88.8)
     - 92.1 (94.1)
     - 102.2 (104.8)
   * - scan shift, Liberty power
     - 100 MHz
     - 16.89 (17.59)
     - 18.21 (18.65)
     - 21.15 (21.68)

The functional figure at TT lies 0.3 mW above sign-off's 91.79 mW, from the
same workload activity; the difference was not traced.

At TT, 91.79 mW at 0.7 V is about 131 mA a rail (134 mA on release 1.2),
against about 230 mA on release 1.1.

The SoC feeds the block from flip-chip bumps 50 um apart per rail, each over a
16 um pad on the M9 straps. The VDD grid is centered on the die and the VSS
grid is offset by half a pitch in both directions. ``scripts/power_sources.tcl``
places them from the final DEF, and ``signoff/ccp.power.toml`` holds the
result, which ``make power-sources`` compares with the sites of the final
layout. Release 1.2 keeps the outline and the grid of release 1.0.

.. list-table:: Bump sites (pad centers, um from the block's origin)
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x
     - y
   * - VDD
     - 16.9, 66.9, 116.9, 166.9, 216.9
     - 47.7, 97.7, 147.7
   * - VSS
     - 41.9, 91.9, 141.9, 191.9
     - 22.7, 72.7, 122.7, 172.7

The static drop of release 1.5 is 1.47% (10.27 mV) on VSS and 1.41%
(9.87 mV) on VDD (record-9; maps in ``doc/drop_record-9_VDD.png`` and
``doc/drop_record-9_VSS.png``), which leaves the top 1.53% on VSS and 1.59%
on VDD of the 3% shared below; the split of the worst points that follows
was made on release 1.3 and not again. The static drop of release 1.3 is 1.90% (13.31 mV) on VSS and 1.39%
(9.76 mV) on VDD (record-7), with the worst points at clock buffers that
switch in every cycle: a leaf buffer of the west strip on VSS and an eighth
of the clock trunk on VDD (*Meissa-CCP specification*, section Power grid;
maps in ``doc/drop_record-7_VDD.png`` and ``doc/drop_record-7_VSS.png``).
The first 1.3 layout, with each eighth's side buffer on the same rail
segment, gave 2.66% (18.65 mV, record-6). That of release 1.2 was
1.39% (9.7 mV) on VDD and 1.11% (7.8 mV) on VSS (record-4), against the specification's 3% per rail, with the worst
points at clock buffers of the tree rather than at SRAM supply pins (maps in
``doc/drop_record-4_VDD.png`` and ``doc/drop_record-4_VSS.png``). On
release-1.0 it was 2.34% (16.4 mV) and 1.73% (12.1 mV), with the worst points
at the supply pins of 256x32 SRAMs. Because the top's own drop adds to the
block's, the top owner and the block must share the 3% between the two
levels; on release 1.3 that leaves the top 1.61% on VDD and 1.10% on VSS up
to the bumps.

Derates
-------

The block closed setup at SS and hold at FF (and TT) with 5% OCV and the 5%
aging derate on every cell, data and clock. That gives cell delays 1.10 late
and 0.95 early, net delays 1.05 and 0.95, and the SRAM macros, which have a typical
view only, 1.15 and 0.90. The top applies the same cell factors to the
models' delay arcs, as the section on timing models describes.


Spare cells
-----------

Spare cells let a metal-only ECO change the logic without moving a cell. They
stand among the logic with their inputs tied low and their outputs open. An
ECO takes the tie off each spare that it needs, connects the spare to the
changed nets, routes only those nets and leaves the base layers as they are.
The groups are described in the *Meissa-CCP specification*, section Spare
cells.

The final database of release 1.2 holds 792 instances named ``spare_*`` in
66 groups of 12 (``spare_G_N`` is cell N of group G), and every one of them
is free. The groups stand about 20 um apart in the east region, the channels
between the macro columns and the spine, as on release 1.0, and the final
DEF gives every position.

.. list-table:: Spare cells in the final database, release 1.2 (power-11)
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Per group
   * - TIELOx1
     - 66
     - 1
   * - INVx2
     - 132
     - 2
   * - BUFx4
     - 66
     - 1
   * - NAND2x1
     - 132
     - 2
   * - NOR2x1
     - 132
     - 2
   * - AOI22x1
     - 66
     - 1
   * - OAI22x1
     - 66
     - 1
   * - XOR2x1
     - 66
     - 1
   * - SDFHx1, SDFHx2, SDFHx3, SDFHx4
     - 42, 20, 1, 3
     - 1

Release 1.1 rewired eight spare gates of groups 14 and 21 of the 1.0 layout.
Those wires are not in release 1.2, which is a new netlist, placed and
routed anew with the change of 1.1 in its RTL, so its spares are placed
afresh and none is used.

The gates and tie cells (726) are marked dont_touch. The spare flops are
not, because the tree builder stops on a dont_touch sink, so they sit on the
``clk`` tree and on the scan chains like any other flop. Repair upsized 24 of
them, although the specification's group lists an SDFHx1, so an ECO that
takes over a spare flop should read its cell from the database.


Model check
-----------

``make model-check`` holds each timing model to the routed block's own port
timing. The open timer reads the DEF and SPEF of the views with the same
constraints and gives, for each port group (a bus or a single port), the
largest setup and hold and the latest and earliest clock-to-output, with the
ports undriven and again at a 40 ps transition
(``scripts/model_timing.tcl``). ``scripts/check_model.py`` reads the same
figures off the model's tables, with a 4 fF load on each output plus the
pin's own capacitance, which the timer adds at the top too, and passes a
figure within 2 ps or 1%. A figure on one side only fails. The reset inputs,
and ``scan_en`` into the ``reg_clk`` domain in the shift mode, which the
block bounds by ``set_max_delay`` rather than a register check, are printed
and marked as not compared.

On release 1.2 (run power-11) every model misses the check on four or five
port groups (``rec_luma_valid``, ``rec_chroma_valid``, ``rec_chroma_col``,
``rec_luma_col`` and ``pred_ready``) by up to 8.6 ps, and every figure
outside the tolerance errs on the safe side, which means that the model asks
for more setup or hold than the open timer finds. The cause is the one found
on release 1.0, whose figures follow.

On release-1.0 (run model-check-4) every model fails the check, each time
on three or four control inputs of the west and east edges, again all on
the safe side. All
clock-to-output figures agree within 0.64 ps, and all other setup and hold
figures within 1.88 ps.

.. list-table:: Model check, run model-check-4 on the views of release-1.0
   :header-rows: 1
   :widths: 14 14 16 56

   * - Model
     - Groups within
     - Largest miss (ps)
     - Groups outside, all on the safe side
   * - func SS
     - 30 of 34
     - 5.8
     - ``rec_chroma_valid`` and ``rec_luma_valid`` (setup and hold),
       ``conv_valid`` and ``pred_ready`` (hold)
   * - func TT
     - 30 of 34
     - 4.2
     - ``rec_chroma_valid`` (setup), ``rec_luma_valid`` (setup and hold),
       ``pred_ready`` and ``rec_chroma_row`` (hold)
   * - func FF
     - 31 of 34
     - 5.2
     - ``rec_chroma_valid`` (setup), ``rec_luma_valid`` (setup and hold),
       ``pred_ready`` (hold)
   * - shift SS
     - 31 of 35
     - 5.8
     - as func SS
   * - shift FF
     - 32 of 35
     - 5.2
     - as func FF

The misses come from one difference between the two timers. Where two
inputs of a gate carry one signal, on one net or through a buffer or an
inverter, the timer that writes the models times them as switching
together, and the open timer lets one input switch at a time. On the
west-edge paths the two inputs share a net. On the east-edge paths the last
gate before the register has an input that carries the complement of the
switching input, one inverter or buffer later, and only there do the timers
part, by 4.2 to 5.7 ps. Written again with only that joint timing switched
off, all five models of release-1.0 pass the check within 0.15 ps of setup
and hold (model-check-4), as those of route-12 did (model-check-3). A
simulation of an AO331 cell showed that the effect is real and that the
models are nearer to the cell (model-check-3), so the committed models keep
it. A top that is timed with the models of release 1.2 sees up to 8.6 ps
less slack than the flat block on these inputs, and none more. The check stays failing
until the two timers agree there.

The check was seen to fail on a bad input on route-10 and route-12, and the
script has not changed since. On route-12, a copy of the SS model with the
0 ps row of every ``cmd_valid`` setup table raised by 5 ps failed at
``cmd_valid`` by 4.95 and 4.96 ps, while the rows at 40 ps, left as they
were, stayed within 0.07 ps.


What was not judged
-------------------

* Current density in the supply grid and in signal wires was not judged,
  because the ASAP7 kit carries no current limit to hold the currents to. The
  drop analysis writes the currents per strap, which the top may compare
  with its own rules.
* The model check compares the worst bit of each port group, not every bit,
  and only at 0 and 40 ps transitions and a 4 fF load. The tables' other
  points are not checked.
* The reset inputs' setup arcs in the models, and the shift models' arcs
  from ``scan_en`` into the ``reg_clk`` domain, are not compared, because the
  block bounds those paths by ``set_max_delay`` and has no register check
  for them.
* The abstract is not compared with the layout at this level. Sign-off's
  macro checks read it only where the block is instantiated, at the top.
* Only the worst path at SS of each group that misses was traced, and only
  the AO331 cell was simulated. Whether the joint timing of an AO32 whose
  inputs carry a signal and its complement (the east-edge misses) is nearer
  to the cell than the open timer was not judged.
* The clock report at FF is printed only. The insertion, skew and SRAM lead
  limits are held at SS.


Open items
----------

These are the rows of ``signoff/pending`` that stand on release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - global route overflow
     - 26 tracks over the adjusted capacity after the last step on the
       global routes, every edge with free tracks, and no router violation
       (layout-15; 7 on release 1.4, 48 on release 1.3).
   * - model check
     - the timing models miss on some port groups, all on the safe side
       (section Model check gives the figures of earlier releases; the
       release 1.5 figures are in the README's table of targets). The timer
       that writes the models times gate inputs that carry one signal as
       switching together, and the open timer one at a time.
