model-check-1: hand-off views of route-10 and their model check
===============================================================

We built the hand-off views from the final database of route-10 with
``make views`` (the abstract, five timing models, netlist, DEF, GDS, SPEF and
the scan chain order, in about 6 minutes on 4 threads) and held each timing
model to the routed block with ``make model-check``, which times the views'
DEF and SPEF in the open timer at each corner (about 7 minutes a corner, most
of it reading the SPEF).

Two things about the models decided how the check compares them. Setup and
hold come out derated, while the delay arcs (clock-to-output, clock tree
paths) are underated and are meant to take the top's cell derate. With the
mode's derates the SS model's ``pred_data[3]`` was 39 ps under the flat
block's clock-to-output (410.9 against 450.0 ps), and with derates of 1 in
the reference it was 0.4 ps over. The output pins also carry their own net
capacitance (1.64 fF for ``pred_data[3]``), which the timer adds to the
4 fF load at the top, so the check reads the tables at 5.64 fF. The reset
inputs, which the block bounds by ``set_max_delay``, get setup arcs into the
synchronizers in the models and no register check in the block. They are
printed and marked as not compared.

Result
------

::

  FAIL model-check func_ss: 30 of 34 port groups within 2 ps or 1%, 18 figures outside
  FAIL model-check func_tt: 28 of 34 port groups within 2 ps or 1%, 19 figures outside
  FAIL model-check func_ff: 29 of 34 port groups within 2 ps or 1%, 14 figures outside
  FAIL model-check shift_ss: 31 of 35 port groups within 2 ps or 1%, 18 figures outside
  FAIL model-check shift_ff: 30 of 35 port groups within 2 ps or 1%, 14 figures outside

  rec_chroma_valid     hold   clk      fall     0    152.47    143.40    9.07  FAIL, model on the safe side
  rec_chroma_valid     setup  clk      rise     0     -4.40     -8.55    4.15  FAIL, model on the safe side
  rec_luma_col         setup  clk      rise     0     -6.26    -11.95    5.69  FAIL, model on the safe side

Every figure outside the tolerance lies on the safe side, and only
``pred_ready`` and the west-edge controls (``rec_*_valid``, ``rec_*_row``,
``rec_luma_col``) miss. Clock-to-output agrees within 0.57 ps everywhere, the
other setup and hold figures within 1.71 ps.

Diagnosis
---------

The timer that writes the models gives ``rec_chroma_valid`` the model's
setup exactly (-4.40 ps at SS). Its path to ``u_writeback.chroma_head_valid``
and the open timer's are the same cell for cell, with the same slews and
loads, until one AO32 arc::

  writing timer  2.07   25.26   42.88  762.69 v _091734_/Y (AO32x1_ASAP7_75t_SL)
  open timer     2.07   24.94   38.86  757.79 v _091734_/Y (AO32x1_ASAP7_75t_SL)

The two timers read a different delay for the B1 to Y arc of that cell under
equal conditions, and the writing timer's is 4.0 ps larger. The model is
therefore pessimistic there, and the top sees up to 9.1 ps less slack on
these inputs than the flat block has. No fix was tried, since the model is as
its writer times the block, and the check stays failing as a listed miss.

The check was seen to fail on a bad input. A copy of ``ccp_func_ss.lib``
with every setup entry of ``cmd_valid`` raised by 5 ps
(``make model-check MODEL_DIR=build/ccp/views_altered MODEL_VIEWS=func_ss``)
gave::

  cmd_valid            setup  clk      fall     0    -40.25    -45.27    5.02  FAIL, model on the safe side

where the model as written is within 0.03 ps.

=========== ================ ======================= ======================
Model       Groups within    Largest miss (ps)       Clock insertion, clk
=========== ================ ======================= ======================
func SS     30 of 34         9.07                    227.3 to 307.5 ps
func TT     28 of 34         5.06                    170.4 to 232.5 ps
func FF     29 of 34         3.75                    138.6 to 190.4 ps
shift SS    31 of 35         9.07                    227.3 to 307.5 ps
shift FF    30 of 35         3.75                    138.6 to 190.4 ps
=========== ================ ======================= ======================

The check leaves out the tables away from 0 and 40 ps and 4 fF, every bit
other than the worst of its group, and the reset inputs' setup arcs. Sign-off's rebuilt
check passed on the committed views (6 of 6 items).

The shared constraints now set the port drivers only when the views'
constraints have not switched them off. Sign-off's early run on the final DEF
with them (``signoff run signoff/ccp.toml --early build/ccp/6_final.def``)
passed::

  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  constrained  19 of 19 items passed, 341 s
  PASS  sdc          23 of 23 items passed, 341 s
