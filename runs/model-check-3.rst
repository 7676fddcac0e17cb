model-check-3: why the route-12 models miss on the west-edge controls
=====================================================================

On route-12 every timing model asks for more setup or hold than the routed
block has on two or three west-edge control inputs, by up to 7.9 ps
(model-check-2). We traced the worst path of each missing figure in both
timers on the views of route-12 (``build/ccp_l/views``). The timer that
writes the models read the final database and the open timer (OpenROAD) read
the views' DEF, and both read the views' SPEF,
``constraints/ccp_views_func.sdc`` and the Liberty of the corner, with every
input at 0 ps. We then let the open timer write its own five models from the
same inputs, one session per corner, and held them to the reference tables
of model-check-2 with ``scripts/check_model.py``.

Cause
-----

On the two setup paths the timers agree on every stage but one gate, with
cell delays within 0.04 ps, net delays within 0.01 ps and slews within
0.2 ps up to that gate. They also agree on the capture clock (905.151
against 905.196 ps at ``u_writeback.luma_ready``) and on the mean clock
arrival (238.11 against 238.15 ps at SS).

The gate where they part has two of its inputs on one net. Synthesis maps
some terms onto three-input AND-OR cells with two pins tied together, such as
``A2`` and ``A3`` of the AO331 ``_094332_``, which both sit on ``_023747_``.
The timer that writes the models times such pins as switching together and
adds a delay to the arc for it. The open timer, like the Liberty tables, lets
one input switch at a time. On the setup paths the writing timer's arc is
slower::

  writing timer  2.395   34.946   48.392  718.108 ^ _094332_/Y (AO331x1_ASAP7_75t_SL)
  open timer     2.395   34.210   43.071  712.900 ^ _094332_/Y (AO331x1_ASAP7_75t_SL)

  writing timer  3.968   32.439   57.039  716.131 v _089672_/Y (OA331x2_ASAP7_75t_SL)
  open timer     3.968   31.352   52.304  711.547 v _089672_/Y (OA331x2_ASAP7_75t_SL)

On the early path the tied pins make the arc faster. In the writing timer
the earliest path from ``rec_luma_valid`` runs through the AO32 ``_094295_``
(``A2`` and ``A3`` on ``_023745_``) and into ``B1`` of the same AO331, whose
``A1`` and ``B1`` share ``_057603_``. It reaches ``u_writeback.luma_ready``
at 341.24 ps with 59.67 ps of hold slack. With the tied pins timed one at a
time, that ``B1`` to ``Y`` arc takes 28.90 ps instead of 18.64 ps and the
path arrives at 352.50 ps, where the open timer has 352.46 ps. The earliest
endpoint is then ``u_writeback.luma_write`` at 67.51 ps of slack, as in the
open timer, which accounts for the 7.87 ps of the hold miss.

.. list-table:: Where the timers part (func SS, inputs at 0 ps, model and reference as in model-check-2)
   :header-rows: 1

   * - Figure
     - Gate and arc
     - Pins on one net
     - Arc (ps), writing / open timer
     - Model / reference (ps)
   * - ``rec_luma_valid`` setup, rise
     - ``_094332_`` AO331x1, A2 to Y rise
     - A2 and A3
     - 48.39 / 43.07
     - -9.73 / -15.27
   * - ``rec_chroma_valid`` setup, fall
     - ``_089672_`` OA331x2, A1 to Y fall
     - A1 and B1, A2 and A3
     - 57.04 / 52.30
     - 0.53 / -4.47
   * - ``rec_luma_valid`` hold, rise
     - ``_094332_`` AO331x1, B1 to Y rise, early
     - A1 and B1
     - 18.64 / 28.90 (pins one at a time)
     - 146.11 / 138.24

The TT miss on ``rec_chroma_row`` has the same cause. Its worst path in the
writing timer ends at ``u_writeback.chroma_head_row[2]`` through the AO332
``_096493_``, which has ``A2`` and ``A3`` on one net and ``B2`` and ``B3`` on
another. With the tied pins timed one at a time, the worst path moves to
``chroma_head_row[1]`` with 3.54 ps more slack.

The offset runs through the model's tables unchanged. The ``rec_luma_valid``
setup table of the SS model goes from -9.73 ps (clock and data at 0 ps) to
-3.02 ps (both at 40 ps) and the hold table from 146.11 to 143.09 ps. The
setup is 5.5 ps and the hold 7.9 ps above the reference at both points. The
model is therefore right for its own timer, and the two timers differ only
in this one effect.

To confirm this, we wrote the five models again with the same timer and the
same inputs, with only its joint timing of tied pins switched off. All five
pass::

  PASS model-check func_ss: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check func_tt: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check func_ff: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check shift_ss: 35 of 35 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check shift_ff: 35 of 35 port groups within 2 ps or 1%, 0 figures outside

The largest difference is then 0.61 ps (``pred_data`` clock-to-output at
SS), and the three west-edge figures agree within 0.15 ps at every corner.
The AO32 arc that parted the timers on route-10 by 4.0 ps is likely the same
effect.

To see which timer is nearer to the cell, we simulated the kit's netlist of
``AO331x1_ASAP7_75t_SL`` in ngspice with the slow models at 0.63 V and
100 C, a 38 ps input ramp (10 to 90%) and 2.4 fF of load. ``A2`` rising
alone takes 40.4 ps and ``A2`` with ``A3`` 43.9 ps, so the tied pins slow
the arc by 3.5 ps, where the writing timer adds 4.8 ps and the open timer
nothing. ``B1`` rising alone takes 39.9 ps, and ``A1`` with ``B1`` (``A2``,
``A3``, ``B2`` and ``B3`` high) 27.3 ps, which is 12.6 ps faster, where the
writing timer takes off 10.8 ps before derating. At a 20 ps ramp the two
effects are 2.2 and 10.3 ps. The effect is therefore real, and the writing
timer's models are nearer to the cells than the reference they are held to.

The open timer's own models
---------------------------

OpenROAD's ``write_timing_model`` wrote the five models in 3.4 to 4.5
minutes a session, most of it reading the SPEF, and gave the same tables
twice from the same inputs. ``scripts/check_model.py`` cannot read them.
Each setup and hold arc there is a ``scalar`` table, a template that Liberty
predefines and the script does not know, so the script stops with
``KeyError: 'scalar'`` and the check fails. A copy of the script that reads
a scalar table as its one value gave::

  FAIL model-check func_ss: 2 of 34 port groups within 2 ps or 1%, 249 figures outside
  FAIL model-check func_tt: 2 of 34 port groups within 2 ps or 1%, 254 figures outside
  FAIL model-check func_ff: 2 of 34 port groups within 2 ps or 1%, 254 figures outside
  FAIL model-check shift_ss: 2 of 35 port groups within 2 ps or 1%, 257 figures outside
  FAIL model-check shift_ff: 2 of 35 port groups within 2 ps or 1%, 262 figures outside

  rec_luma_valid       hold   clk      rise     0    109.73    138.24  -28.51  FAIL, model optimistic
  rec_luma_valid       setup  clk      rise     0    -43.44    -15.27  -28.17  FAIL, model optimistic

The two groups within are the reset inputs, which are not compared. Every
setup and hold figure is optimistic, by 7.7 to 39.6 ps in the functional
model at SS, and on the west-edge controls by 19 to 21 ps at TT and 16 to 17
ps at FF. These models leave out the mode's derates. The SS model written
with every derate set to 1 had the same tables, and its
``rec_luma_valid`` setup of -43.44 ps is what the open timer gives for that
path with the derates at 1 (170.50 ps of data, 226.94 ps of clock latency
and a 13.00 ps setup time). The stand-alone OpenSTA read that scalar as the
library setup time of the pin, as it stands, in a top of one instance. A top
that reads them gets up to 53 ps of slack at SS (``scan_en`` in the shift
model) that the block does not have.

Their structure also differs from the committed models in what the top and
sign-off's check of the committed views (``[[rebuilt]]``) would read:

* setup and hold are one value per edge, where the committed models hold
  tables of 8 by 8 points over the clock and data transition;
* each output has one clock-to-output arc, the late one, on a load axis alone
  (7 points from 1.44 to 92.16 fF), where the committed models have a late
  and an early arc (the early one marked by ``sdf_cond``) over input
  transition and load. At SS the late figure is 2.8 to 14.3 ps over the
  reference at 0 ps, and from 7.3 ps under to 4.2 ps over it at 40 ps;
* no ``min_pulse_width`` or ``minimum_period`` on ``clk`` and ``reg_clk``,
  no ``max_transition`` or ``max_capacitance`` on any pin, and no
  ``voltage_map``;
* ``VDD`` and ``VSS`` are signal inputs of 0 fF, not ``pg_pin`` groups;
* the cell's area (30837.115) has no closing semicolon, and the voltage
  unit is written ``1v``.

Sign-off's check of the committed views, run alone on a folder that held the
route-12 abstract with these models
(``signoff run signoff/ccp.toml --only rebuilt -D build=build/rebuilt_sta``),
fails on all five, on their groups rather than on any figure::

  FAIL  rebuilt      1 of 6 items passed, 2 s
          fail views/ccp_func_ss.lib: 1 entries differ from build/rebuilt_sta/views/ccp_func_ss.lib: (its groups)

The same check on the writing timer's models with tied pins timed one at a
time fails on 6 to 8 table entries per model, which is expected of models
that are meant to change (``rec_luma_valid`` setup -9.73 against -15.21 ps
at SS). Besides the three west-edge controls it names ``rec_chroma_row[5]``
and, at FF, ``conv_valid`` (97.64 against 96.67 ps), which the model check
does not see because it compares the worst bit of each group only. On the
committed models themselves the check passes (6 of 6).

Because the open timer's models miss too, and on the optimistic side, the
tool that writes the models stays as it is. The committed models and the
pending row of the model check are unchanged.

Figures
-------

.. list-table:: Model check on the views of route-12
   :header-rows: 1

   * - Model
     - Committed models (model-check-2)
     - Writing timer, tied pins one at a time
     - Open timer's own models
   * - func SS
     - 32 of 34, largest 7.89 ps (safe side)
     - 34 of 34, largest 0.61 ps
     - 2 of 34, largest 39.57 ps (optimistic)
   * - func TT
     - 31 of 34, largest 3.58 ps (safe side)
     - 34 of 34, largest 0.50 ps
     - 2 of 34, largest 30.97 ps (optimistic)
   * - func FF
     - 31 of 34, largest 3.70 ps (safe side)
     - 34 of 34, largest 0.56 ps
     - 2 of 34, largest 25.92 ps (optimistic)
   * - shift SS
     - 33 of 35, largest 7.89 ps (safe side)
     - 35 of 35, largest 0.61 ps
     - 2 of 35, largest 52.53 ps (optimistic)
   * - shift FF
     - 32 of 35, largest 3.70 ps (safe side)
     - 35 of 35, largest 0.56 ps
     - 2 of 35, largest 32.66 ps (optimistic)

In the last column a group counts as missing where the model lacks the
early clock-to-output arc, and the figures come from the copy of the script
that reads scalar tables.

Weakness
--------

The final database of route-12 holds 8,540 instances with two inputs on one
net (of 177,848, fill and tap cells included), mostly AO32, AO332, OA332,
OA331 and AO331. Sign-off's timer is the open one, so at these gates its
figures lack the joint switching that the writing timer counts, which on the
traced paths is 5.3 ps on a late arc and 10.3 ps on an early arc at SS. By
the simulation above, sign-off's figures can be too generous by about 12 ps
of hold and 3.5 ps of setup for each such gate on a path. In the writing
timer, with the block's functional constraints, timing tied pins together
costs 415 of the endpoints under 50 ps of hold slack at FF more than 1 ps,
up to 20.5 ps (``u_param.s8_offset_scaled[1]``, 17.8 against 38.3 ps), and
287 of those under 80 ps of setup slack at SS, up to 13.5 ps. The worst slacks stay where they are
(hold 10.68 ps at FF, setup 26.27 ps at SS), so the layout, which closes in
the writing timer, meets with the effect counted.

Not checked
-----------

Only the AO331x1 SLVT cell was simulated, on rising outputs, with the
kit's typical-extracted cell parasitics, and not the AO32, AO332, OA331 or
OA332 cells. The route-10 paths were not traced again. The
open timer's models were not tried with a top netlist beyond one input. Only
the worst path of each missing figure was traced, and only at SS, with the
TT miss on ``rec_chroma_row`` traced in the writing timer alone. The model
check itself still reads the worst bit of each group at 0 and 40 ps and a
4 fF load.
