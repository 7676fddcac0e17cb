model-check-2: timing models of route-12 against the routed block
=================================================================

We held the five timing models of route-12 to the routed block with
``make model-check``, with ``BUILD`` set to the build folder of route-12, on
4 threads. The views had been
built from the final database of route-12 with ``make views``, and their
abstract and models are the committed ones in ``views/``. The open timer
read the DEF and SPEF of the views once per model, in about 5 minutes each
and 28 minutes in all, beside a whole sign-off run and a CI run.

Result
------

::

  FAIL model-check func_ss: 32 of 34 port groups within 2 ps or 1%, 8 figures outside
  FAIL model-check func_tt: 31 of 34 port groups within 2 ps or 1%, 9 figures outside
  FAIL model-check func_ff: 31 of 34 port groups within 2 ps or 1%, 10 figures outside
  FAIL model-check shift_ss: 33 of 35 port groups within 2 ps or 1%, 8 figures outside
  FAIL model-check shift_ff: 32 of 35 port groups within 2 ps or 1%, 10 figures outside

  rec_chroma_valid     setup  clk      fall     0      0.53     -4.47    5.00  FAIL, model on the safe side
  rec_luma_valid       hold   clk      rise     0    146.11    138.24    7.87  FAIL, model on the safe side
  rec_luma_valid       setup  clk      rise     0     -9.73    -15.27    5.54  FAIL, model on the safe side
  rec_chroma_row       setup  clk      rise     0    -19.10    -22.52    3.42  FAIL, model on the safe side

The first three lines are from func SS and the last from func TT. Every
figure outside the tolerance lies on the safe side, and only the west-edge
controls miss: ``rec_chroma_valid`` and ``rec_luma_valid`` in every model,
and ``rec_chroma_row`` at TT and FF. Clock-to-output agrees within 0.61 ps
everywhere, and the other setup and hold figures within 1.36 ps. The shift
models give the figures of the functional models of their corner within
0.03 ps, and ``scan_en`` against ``clk`` is within 0.25 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - model-check-1 (route-10)
     - model-check-2 (route-12)
   * - Groups within, func SS / TT / FF
     - 30 / 28 / 29 of 34
     - 32 / 31 / 31 of 34
   * - Groups within, shift SS / FF
     - 31 / 30 of 35
     - 33 / 32 of 35
   * - Largest miss, SS
     - 9.07 ps (``rec_chroma_valid`` hold)
     - 7.89 ps (``rec_luma_valid`` hold)
   * - Largest miss, TT / FF
     - 5.06 / 3.75 ps
     - 3.58 / 3.70 ps
   * - Groups that miss
     - ``pred_ready``, ``rec_*_valid``, ``rec_*_row``, ``rec_luma_col``
     - ``rec_*_valid``, ``rec_chroma_row``
   * - Clock-to-output, largest difference
     - 0.57 ps
     - 0.61 ps
   * - Other setup and hold, largest difference
     - 1.71 ps
     - 1.36 ps
   * - Mean clock arrival at SS, ``clk`` / ``reg_clk``
     - 263.7 / 78.7 ps
     - 238.1 / 69.2 ps

``pred_ready``, ``rec_luma_col`` and ``rec_luma_row`` now pass, and no new
group misses. On route-10 the misses came from the timer that writes the
models, which read one AO32 arc on the ``rec_chroma_valid`` path 4.0 ps
slower than the open timer. We did not trace the route-12 paths again, so
that cause is likely but not shown here. Nothing was changed in the models
or in the check, and the row of the model check stays open with the new
figure.

The check was seen to fail on a bad input again. In a copy of the route-12
SS model, the 0 ps row of each setup table of ``cmd_valid`` was raised by
5 ps and the 40 ps row left as it was. ``scripts/check_model.py`` then
failed on ``cmd_valid`` at 0 ps only::

  cmd_valid            setup  clk      fall     0    -49.07    -54.02    4.95  FAIL, model on the safe side
  cmd_valid            setup  clk      fall    40    -52.94    -52.88   -0.06  ok

Not checked
-----------

The check reads the worst bit of each port group at 0 and 40 ps and a 4 fF
load, so the tables' other points and every other bit are not compared. The
reset inputs' setup arcs and ``scan_en`` into the ``reg_clk`` domain in the
shift models are printed and marked as not compared, because the block
bounds those paths by ``set_max_delay``. The failing paths on route-12 were
not traced. Sign-off's check of the committed views was not run here, and
the whole sign-off run on route-12 (whole-3) had not finished.
