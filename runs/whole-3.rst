whole-3: the whole sign-off of route-12
=======================================

``signoff run signoff/ccp.toml -D build=build/ccp_l -j 4 --record --out
build/signoff/whole-3`` on the routed layout of route-12 (``runs/route-11.rst``),
flow at commit 2e4b13e, hand-off views and open items at commit 331b801. It
ran both modes (func, shift) at SS, TT and FF on 4 cores in 82 minutes, beside
a CI run and the model check. The pending list of that time held no row of
sign-off's own checks. The record check wrote the figures to
``runs/signoff.csv``.

Verdict, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 6 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 84 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 103 s
  PASS  structure    7 of 7 items passed, 126 s
  PASS  grid         7 of 7 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 493 s
  PASS  crossings    9 of 9 items passed, 1548 s
  PASS  equiv        6 of 6 items passed, 1708 s
  PASS  macros       11 of 11 items passed, 1787 s
  PASS  bench        16 of 16 items passed, 1911 s
  PASS  power        4 of 4 items passed, 1998 s
  PASS  parasitics   3 of 3 items passed, 2026 s
  PASS  electrical   13 of 13 items passed, 2026 s
  PASS  slack        36 of 36 items passed, 2032 s
  PASS  corners      11 of 11 items passed, 2032 s
  PASS  coverage     3 of 3 items passed, 2097 s
  PASS  ir           2 of 2 items passed, 2603 s
  PASS  routing      6 of 6 items passed, 2714 s
  PASS  rtl          7 of 7 items passed, 2815 s
  PASS  gatesim      24 of 24 items passed, 4013 s
  PASS  exceptions   3 of 3 items passed, 4322 s
  PASS  constrained  19 of 19 items passed, 4323 s
  FAIL  clocks       15 of 16 items passed, 4323 s
          fail port_skew/func/SS/clk: 0.03472 ns (at most 0.03448), u_writeback.g_luma_entry[0].data[42]$_DFF_P_/CLK at 0.2924, mean 0.2577; 1 of 1275 port registers over
  PASS  sdc          23 of 23 items passed, 4324 s
  PASS  drc          3 of 3 items passed, 4866 s
  PASS  mutants      2 of 2 items passed, 4944 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL ccp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Figures, as recorded::

  bench_pair32_cycles=512 bench_latency_cycles=34 synth_cells=57978
  die_area_um2=45697 core_area_um2=43861 cell_area_um2=13627
  wire_length_um=7.7659e+05 power_mw=161.56 period_ns=0.6896
  setup_slack_ns=0.029293 hold_slack_ns=0.010376 timed_endpoints=1.0087e+05

Against whole-2 on route-9, the drop went from 84.7% to 2.35% on VDD and
from 32.5% to 1.73% on VSS, setup from -4.7 ps at one end to +29.3 ps, hold
from +7.1 to +10.4 ps, and the workload from 516 to 512 cycles a pair. The
equivalence and gate-level checks pass on the final netlist with its
reordered chains, copied clock gates and spare cells. The IR logs give::

  VDD  Worstcase IR drop: 1.64e-02 V  Percentage drop: 2.35 %
  VSS  Worstcase IR drop: 1.21e-02 V  Percentage drop: 1.73 %

``doc/drop_whole-3_VDD.png`` and ``doc/drop_whole-3_VSS.png`` map the drop
of each rail from this run's ``ir`` folder (``scripts/drop_map.py``).

The one failed item is the clock skew between the port registers: one
register of the west strip, ``u_writeback.g_luma_entry[0].data[42]``, is
clocked 34.72 ps after the port registers' mean, where 5% of the period
(34.48 ps) is allowed. The port budgets count from that mean. The west-edge
registers are the late end of the routed clock spread, which is the open
skew item too. The row ``ccp:clocks:port_skew/func/SS/clk`` in
``signoff/pending`` lists it.

Not judged here: the antenna check, since the kit has no antenna rules, and
current density, since the kit gives no limit. DRC ran on 96 of the die's 480
windows, as sign-off draws them. The timing of the SRAMs rests on their
typical-only views.
