model-check-4: timing models of release-1.0 against the routed block
====================================================================

We held the five timing models of release-1.0 to the routed block with
``make model-check`` on 4 threads. Release-1.0 is the flow of the clock-2
tree run from a clean checkout, and its abstract and models are the
committed ones in ``views/``. The check read a copy of that run's views and
flow variables (``build/rel-0``), so that no stage of the flow ran. The open
timer took about 4.5 minutes a model.

Result
------

::

  FAIL model-check func_ss: 30 of 34 port groups within 2 ps or 1%, 14 figures outside
  FAIL model-check func_tt: 30 of 34 port groups within 2 ps or 1%, 13 figures outside
  FAIL model-check func_ff: 31 of 34 port groups within 2 ps or 1%, 8 figures outside
  FAIL model-check shift_ss: 31 of 35 port groups within 2 ps or 1%, 14 figures outside
  FAIL model-check shift_ff: 32 of 35 port groups within 2 ps or 1%, 8 figures outside

  conv_valid           hold   clk      fall     0    178.06    172.25    5.81  FAIL, model on the safe side
  pred_ready           hold   clk      rise     0    178.35    173.16    5.19  FAIL, model on the safe side
  rec_chroma_valid     setup  clk      fall     0     28.16     24.05    4.11  FAIL, model on the safe side
  rec_luma_valid       setup  clk      fall     0      0.01     -4.99    5.00  FAIL, model on the safe side
  rec_luma_valid       hold   clk      rise     0    168.38    163.63    4.75  FAIL, model on the safe side
  rec_chroma_row       hold   clk      fall    40    137.13    132.89    4.24  FAIL, model on the safe side

The lines are from func SS, and the last from func TT. Every figure outside
the tolerance lies on the safe side again. The west-edge controls
``rec_chroma_valid`` and ``rec_luma_valid`` miss in every model, as on
route-12. Two east-edge inputs now miss on hold as well: ``pred_ready`` in
every model and ``conv_valid`` at SS. ``rec_chroma_row`` misses at TT only,
on hold at a 40 ps transition, where route-12 missed on its setup.
Clock-to-output agrees within 0.64 ps, and the other setup and hold figures
within 1.88 ps. The shift models give the figures of the functional model of
their corner.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - model-check-2 (route-12)
     - model-check-4 (release-1.0)
   * - Groups within, func SS / TT / FF
     - 32 / 31 / 31 of 34
     - 30 / 30 / 31 of 34
   * - Groups within, shift SS / FF
     - 33 / 32 of 35
     - 31 / 32 of 35
   * - Largest miss, SS
     - 7.89 ps (``rec_luma_valid`` hold)
     - 5.82 ps (``conv_valid`` hold)
   * - Largest miss, TT / FF
     - 3.58 / 3.70 ps
     - 4.24 / 5.23 ps
   * - Groups that miss
     - ``rec_*_valid``, ``rec_chroma_row``
     - ``rec_*_valid``, ``rec_chroma_row``, ``pred_ready``, ``conv_valid``
   * - Clock-to-output, largest difference
     - 0.61 ps
     - 0.64 ps
   * - Other setup and hold, largest difference
     - 1.36 ps
     - 1.88 ps
   * - Mean clock arrival at SS, ``clk`` / ``reg_clk``
     - 238.1 / 69.2 ps
     - 260.1 / 68.4 ps

Cause
-----

We traced the worst path of each group that misses at func SS in both
timers, the writing timer on the final database and the open timer on the
views' DEF, each with the views' SPEF and ``constraints/ccp_views_func.sdc``.

On the west edge the paths run through the gates of model-check-3, and the
switching input is each time tied to a second input of its gate:
``_094295_`` (AO32, ``A3`` with ``A2``) and ``_094332_`` (AO331, ``A1`` or
``B1``, which share a net) for ``rec_luma_valid``, and ``_089672_``
(OA331, ``A1`` or ``B1``, which share a net) for ``rec_chroma_valid``. That
is the cause shown in model-check-3. The writing timer times the tied pins
as switching together and the open timer one pin at a time.

The east-edge paths have no such gate. The two timers agree within 0.02 ps
on every stage up to the last gate before the register and part on that
gate alone, where the writing timer is faster on the early path. At that
gate, one of the other inputs carries the complement of the switching
input, one inverter or buffer later. On ``conv_valid``, for example, ``B2``
of ``_093192_`` falls and ``A3`` is its inverse (the open timer's line
includes the 0.05 ps wire into ``B2``)::

  writing timer   0.52   11.79   22.10  351.96 v _093192_/Y (AO32x1_ASAP7_75t_R)
  open timer      0.52   12.65   27.82  357.73 v _093192_/Y (AO32x1_ASAP7_75t_R)

.. list-table:: East-edge hold misses at func SS
   :header-rows: 1

   * - Group
     - Endpoint
     - Last gate and switching pin
     - Other input on the same signal
     - Last stage (ps), writing / open timer
   * - ``conv_valid`` fall
     - ``u_fusion.write_pointer[1]``
     - ``_093192_`` AO32, ``B2``
     - ``A3``, inverted
     - 22.19 / 27.86
   * - ``pred_ready`` fall
     - ``u_output.g_entry[0].stored[53]``
     - ``_095930_`` AO32, ``A1``
     - ``B2``, inverted
     - 20.95 / 25.12
   * - ``pred_ready`` rise
     - ``u_output.g_entry[0].stored[13]``
     - ``_095855_`` AO32, ``B2``
     - ``A1``, inverted
     - 21.29 / 26.38

Both timers pick the same endpoint for each of these paths. The capture
clock differs by 0.03 to 0.09 ps and the hold time by up to 0.44 ps, so the
last gate makes most of each miss. Two inputs of that gate carry one
signal, one of them an inverter or buffer later.

To confirm the cause, we wrote the five models again with the same timer
from the same final database, SPEF and constraints, with only its joint
timing of gate inputs that carry one signal switched off, and held them to
the reference tables above (``build/rel-0/joint0``). All five pass::

  PASS model-check func_ss: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check func_tt: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check func_ff: 34 of 34 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check shift_ss: 35 of 35 port groups within 2 ps or 1%, 0 figures outside
  PASS model-check shift_ff: 35 of 35 port groups within 2 ps or 1%, 0 figures outside

  conv_valid           hold   clk      fall     0    172.19    172.25   -0.06  ok
  pred_ready           hold   clk      rise     0    173.13    173.16   -0.03  ok

Setup and hold then agree within 0.15 ps and clock-to-output within
0.64 ps. Written the same way with the setting left at its default, the SS
model came out byte for byte equal to the committed ``ccp_func_ss.lib``, so
that setting is the only difference. The east-edge misses therefore have the
cause of model-check-3, which also covers inputs that carry one signal
through a buffer or an inverter.

No model or check was changed, since model-check-3 found the writing
timer's models nearer to the cells. The pending row of the model check
stays open with the new figures.

Not checked
-----------

Only the worst path at SS was traced for each group that misses at SS. The
misses at TT and FF, and ``rec_chroma_row`` at TT, were not traced, and are
put down to the same cause because the models without joint timing pass
there too. No cell of the east-edge paths was simulated, so how far the
joint timing of an AO32 whose inputs carry a signal and its complement is
right was not judged. The check
was not run again on a bad input, because the script did not change since
model-check-2. It reads the worst bit of each port group at 0 and 40 ps and a
4 fF load, so the tables' other points and every other bit are not compared.
The reset inputs' setup arcs, and ``scan_en`` into the ``reg_clk`` domain in
the shift models, are printed and marked as not compared, because the block
bounds those paths by ``set_max_delay``. Sign-off's check of the committed
views was not run here. The whole sign-off of the same commit judges it.
