record-9: whole sign-off of the release 1.5 layout
==================================================

The release 1.5 layout of run layout-15 (flow at 8 threads, the RTL of
a9862d7 and the bench of 4daadc9) was judged by the whole sign-off with
``--record`` (``signoff run signoff/ccp.toml -j 4 --record``, 44 minutes),
which renewed ``runs/signoff.csv``. The hand-off views were built from the
same layout first (``make views``, committed in e759926). Its verdict is
SIGNOFF PASS::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  slack        36 of 36 items passed, 770 s
    PASS  power        4 of 4 items passed, 791 s
    PASS  ir           2 of 2 items passed, 999 s
    PASS  bench        16 of 16 items passed, 1031 s
    PASS  clocks       16 of 16 items passed, 2360 s
    PASS  gatesim      24 of 24 items passed, 2396 s
    PASS  drc          3 of 3 items passed, 2550 s
    PASS  mutants      2 of 2 items passed, 2662 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ccp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The run was made in a checkout without the lock folder beside it, so the
lock check was not applicable; the release run (release-1.5) has it. Its
bench ran the thirteen cases of bottom_rows behind ctu_end, and its mutants
check caught 30 of 30 mutants and 18 of 20 in control logic, the survivors
100 and 101 of release 1.0. Coverage is 100% of 1,263 lines and 519
branches.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.4 (record-8)
     - Release 1.5 (record-9)
   * - setup slack, func SS
     - +5.1 ps
     - +16.3 ps
   * - hold slack, FF / TT / SS
     - +11.6 / +16.4 / +24.8 ps
     - +8.7 / +13.1 / +20.1 ps
   * - port registers from their mean, SS
     - 15.6 ps
     - 13.4 ps (limit 34.48 ps)
   * - clock slew at the register pins, TT
     - 33.5 ps
     - 33.5 ps (limit 60)
   * - static drop, worse rail
     - 1.48% (10.37 mV, VDD)
     - 1.47% (10.27 mV, VSS); VDD 1.41% (9.87 mV)
   * - power / macro / logic
     - 92.48 / 58.41 / 34.06 mW
     - 92.39 / 58.38 / 34.01 mW (goal 34.10)
   * - cells synthesized / laid out
     - 58,664 / 82,769
     - 58,695 / 82,476
   * - hold buffers in the final DEF
     - 2,176
     - 1,526

The project's checks of the same layout, on the build of layout-15:

* ``make check-floorplan`` passes; the densest region, channel_north_0, is
  at 67.7% against its limit of 70%, and the 17 scan chains hold 18,493
  flops with none broken.
* ``make clock-report`` at SS passes every line: insertion 338.6 ps, skew
  44.9 ps, registers within 23.7 ps, tap means within 6.9 ps, SRAM leads
  31.4 to 37.0 ps, latest register 43.7 ps after its macro's pin, branches
  -2.9 to +3.7 ps. At FF (``CLOCK_CORNER=fast``) the tap means lie within
  8.6 ps (limit 10), and 2 of the 51 set and slot branches miss by a little:
  ``clk_early_33`` +5.5 ps and ``clk_early_50`` +5.1 ps against 5 ps, so the
  report exits 1 there.
* ``make check-clock-layers`` passes (112 trunk nets on M6 and M7 but for
  pin access; 474 clock buffers), ``make check-vt-share`` passes at 8.4%
  SLVT, and the derate, route and reset checks pass.
* ``make scan-sim`` shifts the 18,493 flops of the final database on 17
  chains with 0 errors.
* ``make clock-activity`` passes: 32 gates in the workload and
  back-pressure runs, no missed edge, extra openings within margin.
* ``make model-check`` fails as listed: 31 of 34 (func) and 32 of 35 (shift)
  port groups within 2 ps or 1%; ``pred_ready``, ``rec_chroma_valid`` and
  ``rec_luma_valid`` are off by up to 8.0 ps, all on the safe side.
* ``make equiv`` proves the placed netlist equal to the RTL.

Power by kind of cell (``scripts/power_units.py``): macro Liberty 16.38 mW,
flip-flops 11.22, clock buffers 7.48 (474 cells), repair and port buffers
7.41, other logic 4.76, clock gates 3.15. Drop maps of both rails are
``doc/drop_record-9_*.png`` (``scripts/drop_map.py`` on this run's ir
folder).
