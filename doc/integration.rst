Meissa-CCP integration notes
============================

The chroma predictor ``ccp`` goes into the decoder as a hard macro, one flat
block of 233.766 x 195.480 um with 20 SRAM macros inside, clocked by ``clk``
(1.45 GHz) and ``reg_clk`` (100 MHz), with its supply pins on M9. These notes
tell the top-level owner what the block delivers and what it expects around
it. The figures come from run release-1.0, the layout that the flow gives
from a clean checkout and whose abstract and timing models are committed in
``views/``, unless a figure names another run. That layout is not signed
off, and the open items at the end say what still misses.

The function and the ports are specified in the *Meissa-CCP specification*
and the *Meissa-CCP interface*. Port names, widths, budgets and handshakes are
defined there and are not repeated here.


Release 1.1
-----------

Release 1.1 is a metal-only ECO of release 1.0 with one change of function:
an accepted START with mode 3, or with a width or height code of 5 to 7, now
also sets RESERVED_CMD (STATUS bit 17). The start itself is carried out as in
1.0, so predictions, latency and throughput are unchanged, and software that
reads STATUS sees the bit for such starts as well as for opcode 11. The
*Meissa-CCP interface* marks the change in its sections Register port and
Commands.

For the top-level owner nothing else changes. The outline, pins, cells and
their places, the clock tree and the supply layers are those of 1.0, which
sign-off's frozen check holds, so the abstract of 1.1 (``views/eco1/ccp.lef``)
is the same file as that of 1.0. Only wires and vias on M1 to M6 differ, on
the 21 nets that the ECO touched. The timing models of 1.1 are in
``views/eco1/`` and differ from those of 1.0 by at most 0.25 ps in any table
entry, so a top closed on the 1.0 models needs no rework. ``make signoff``
builds both releases, and ``make eco-views`` writes the views of 1.1 into
``build/ccp_eco1/views``.

The ECO uses eight spare gates, listed in section Spare cells. The GDS,
netlist, parasitics and DEF of 1.1 come from ``build/ccp_eco1``.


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

The pin table is read from the abstract of release-1.0. That abstract is
the same file as the one of route-12, so no pin moved with the new clock
tree.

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
which the model check's timing session printed (model-check-4). That mean is
the reference of the port budgets. The shift models have the same insertion
figures as the functional ones. With the clock tree of clock-2 the mean
``clk`` arrival at SS moved from 238.1 ps on route-12 to 260.1 ps, so a top
that was balanced to the figures of route-12 must be balanced again.

.. list-table:: Insertion delay from the clock pin (ps), models of release-1.0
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
     - 221.2
     - 278.3
     - 260.1
     - 63.3
     - 70.7
     - 68.4
   * - TT
     - 167.3
     - 208.5
     - 196.7
     - 45.8
     - 52.2
     - 49.9
   * - FF
     - 136.8
     - 170.5
     - 161.2
     - 36.0
     - 42.4
     - 39.6

``make clock-report`` gives the ``clk`` figures of the flat block over all
18,326 sinks (registers and SRAM clock pins), with the late derate and with
the functional constraints' BUFx2 driving the clock pin, so they lie above
the models' figures. On release-1.0 the clock arrives at SS between 273.4
and 327.5 ps (skew 54.2 ps), and at FF between 162.8 and 195.3 ps (skew
32.4 ps, reported only, since the limits hold at SS). The earliest sinks at
both corners are SRAM clock pins, and the registers alone spread over
28.6 ps at SS and 15.6 ps at FF. The SRAM clock pins lead their registers by
31.7 to 38.6 ps at SS and by 17.8 to 24.7 ps at FF. Route-12 had a skew of
82.2 ps at SS, with its registers spread over 51.0 ps.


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
which is 1 on chains 11 and 15 and 0 on the others.

.. list-table:: Chains, run release-1.0
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 10, 12 to 14
     - clk
     - 1,144
   * - 11, 15
     - clk
     - 1,145
   * - 16
     - reg_clk
     - 98

The 16 ``clk`` chains hold 18,306 flops, of which 66 are the spare flops
(two to six on a chain). Chain 16 holds no spare flop. The chains were
stitched again on the new clock tree, so the longer chains are now 11 and 15
where route-12 had 10 and 13.

Shift runs at 100 MHz on both clocks, with ``scan_en`` high. In the shift
mode ``scan_en`` is timed against ``clk`` with half of its period outside the
block, and into the ``reg_clk`` flops and clock gates it is bounded by one
``reg_clk`` period, because it crosses from ``clk`` there. Every clock gate's
test enable is ``scan_en``, so all registers shift.


Power
-----

The figures below are those of the whole sign-off run of release-1.0.
They rest on typical, abstract SRAM models and are estimates.

Sign-off's power check gave 161.0 mW for the testbench's workload at TT and
1.45 GHz, of which the twenty SRAM macros draw about 123 mW (run pdn-1). The
drop analysis adds the specification's macro powers, 3.0 mW for each 256x128
and 1.2 mW for each 256x32 macro, to each macro's Liberty power.

The SoC feeds the block from flip-chip bumps 50 um apart per rail, each over a
16 um pad on the M9 straps. The VDD grid is centered on the die and the VSS
grid is offset by half a pitch in both directions. ``scripts/power_sources.tcl``
places them from the final DEF, and ``signoff/ccp.power.toml`` holds the
result. The sites written from the final DEF of release-1.0 are the same as
the committed ones.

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

The static drop of release-1.0 is 2.34% (16.4 mV) on VDD and 1.73% (12.1 mV)
on VSS, against the specification's 3% per rail (maps in
``doc/drop_release-1.0_VDD.png`` and ``doc/drop_release-1.0_VSS.png``). On pdn-1,
with the same grid, the worst points were the supply pins of 256x32 SRAMs.
Because the top's own drop adds to the block's, the top owner and the block
must share the 3% between the two levels. With 2.34% used inside the block,
the top would have 0.66% (4.6 mV at TT) for VDD up to the bumps.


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

The final database of release-1.0 holds 792 instances named ``spare_*`` in 66
groups of 12 (``spare_G_N`` is cell N of group G). The groups stand about
20 um apart in the east region, the channels between the macro columns and
the spine, between x = 12.8 and 231.3 um and y = 11.3 and 191.7 um, and the
final DEF gives every position.

.. list-table:: Spare cells in the final database, release-1.0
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
   * - SDFHx1, SDFHx2, SDFHx4
     - 50, 15, 1
     - 1

Release 1.1 takes eight of the gates. The gates of the change stand in
group 14, the group nearest the command register, and its last gate in group
21, the group nearest both group 14 and the buffer that the change drives.

.. list-table:: Spare cells used by release 1.1
   :header-rows: 1
   :widths: 22 22 56

   * - Cell
     - Type
     - Function
   * - ``spare_14_5``
     - NOR2x1
     - mode 3
   * - ``spare_14_7``
     - AOI22x1
     - width code 5 to 7
   * - ``spare_14_8``
     - OAI22x1
     - height code 5 to 7
   * - ``spare_14_6``
     - NOR2x1
     - neither mode 3 nor a wide code
   * - ``spare_14_3``
     - NAND2x1
     - joined with opcode bit 63
   * - ``spare_14_0``, ``spare_14_1``
     - INVx2
     - inversions for the last gate
   * - ``spare_21_7``
     - AOI22x1
     - the new set term of RESERVED_CMD, with opcode bit 62

Group 14 stands at (171.9, 51.7) um and group 21 at (171.6, 71.7) um. After
1.1 the block keeps 130 INVx2, 131 NAND2x1, 130 NOR2x1, 64 AOI22x1, 65
OAI22x1, 66 BUFx4, 66 XOR2x1 and all 66 spare flops free. Group 14 has a
BUFx4, a NAND2x1 and an XOR2x1 left.

The gates and tie cells (726) are marked dont_touch. The spare flops are
not, because the tree builder stops on a dont_touch sink, so they sit on the
``clk`` tree and on the scan chains like any other flop. Repair upsized 16 of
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

On release-1.0 (run model-check-4) every model fails the check, each time
on three or four control inputs of the west and east edges, and every
figure outside the tolerance errs on the safe side, which means that the
model asks for more setup or hold than the open timer finds. All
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
it. A top that is timed with these models sees up to 5.8 ps less slack than
the flat block on these inputs, and none more. The check stays failing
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

The whole sign-off run whole-3 on route-12 passed setup (+29.3 ps), hold
(+10.4 ps), the static IR drop and the throughput (512 cycles a pair), and
failed one item of its clocks check: the port skew at one west-strip
register, 34.72 ps after the port registers' mean against 34.48 ps. Route-12
also missed the specification's clock skew and SRAM clock offset. The clock
tree of clock-2, which release-1.0 carries, closes all three: the whole
sign-off run of release-1.0 with the release bars passed every clocks item
and said SIGNOFF PASS, and its clock report gave the figures below.

.. list-table:: Closed by the clock tree of clock-2
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - route-12
     - release-1.0
   * - clock skew, all ``clk`` sinks at SS (limit 60 ps)
     - 82.2 ps, 236.2 to 318.4 ps
     - 54.2 ps, 273.4 to 327.5 ps
   * - SRAM clock pins 30 to 40 ps ahead of their registers
     - 11 of 20 (28.2 to 46.8 ps)
     - 20 of 20 (31.7 to 38.6 ps)
   * - port skew, func SS (limit 34.48 ps)
     - 34.72 ps at ``u_writeback.g_luma_entry[0].data[42]`` (whole-3)
     - passed in the whole sign-off run of release-1.0 (clocks, 16 of 16
       items); on clock-2b the port registers stood from 8.9 ps before to
       12.1 ps after their mean

These are the rows of ``signoff/pending`` that stay open on release-1.0.
They stand on release 1.1 alike: its ECO routes only its own nets and keeps
the global routes of 1.0, and its timing models miss the model check on the
same port groups and arcs (run eco1).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - global route overflow
     - 31 tracks over the adjusted capacity after the last repair, every
       edge with free tracks, and no router violation (release-1.0)
   * - model check
     - every timing model misses on three or four control inputs
       (``rec_chroma_valid``, ``rec_luma_valid``, ``pred_ready``, and
       ``conv_valid`` at SS or ``rec_chroma_row`` at TT) by up to 5.8 ps at
       SS, all on the safe side (model-check-4). The timer that writes the
       models times gate inputs that carry one signal as switching together,
       and the open timer one at a time. With that switched off, every model
       passes (model-check-3, model-check-4).
