record-8: whole sign-off of the release 1.4 layout
==================================================

The release 1.4 layout of run layout-14 (flow at 8 threads from commit
4865a61, the RTL of 526882f) was judged by the whole sign-off with
``--record`` (``signoff run signoff/ccp.toml -j 4 --record``, 51 minutes),
which renewed ``runs/signoff.csv``. The hand-off views were built from the
same layout first (``make views``, committed in 1962108). Its verdict is
SIGNOFF PASS::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 704 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  electrical   13 of 13 items passed, 1182 s
    PASS  slack        36 of 36 items passed, 1186 s
    PASS  power        4 of 4 items passed, 1359 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  gatesim      24 of 24 items passed, 2466 s
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  mutants      2 of 2 items passed, 2942 s
    PASS  clocks       16 of 16 items passed, 3047 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ccp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The run was made in a checkout without the lock folder beside it, so the
lock check was not applicable; the release run (release-1.4) has it. Its
bench was that of 859a680 less the two held_by_start cases and the two
cases of 2d4b12f, which were added while it ran; the release run has the
whole bench. Its mutants check left survivors 93, 100 and 101; the cases of
2d4b12f were written for survivor 93 and the one that the function checks
of 124e447 showed in ``chroma_end_hits`` (``tb/README.rst``).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.3 (record-7)
     - Release 1.4 (record-8)
   * - setup slack, func SS
     - +10.4 ps
     - +5.1 ps
   * - hold slack, FF / TT / SS
     - +9.0 / +13.4 / +19.5 ps
     - +11.6 / +16.4 / +24.8 ps
   * - port registers from their mean, SS
     - 13.7 ps
     - 15.6 ps (limit 34.48 ps)
   * - clock slew at the register pins, TT
     - 35.1 ps
     - 33.5 ps (limit 60)
   * - static drop, worse rail
     - 1.90% (13.31 mV, VSS)
     - 1.48% (10.37 mV, VDD)
   * - power / macro / logic
     - 91.79 / 58.35 / 33.43 mW
     - 92.48 / 58.41 / 34.06 mW (goal 34.10)
   * - cells synthesized / laid out
     - 58,133 / 81,266
     - 58,664 / 82,769
   * - hold buffers in the final DEF
     - 1,827
     - 2,176

The project's checks of the same layout, on the build of layout-14:

* ``make check-floorplan`` passes; the densest region, channel_south_1, is
  at 70.0% against its limit of 70%.
* ``make clock-report`` at SS passes every line: insertion 346.8 ps, skew
  47.4 ps, registers within 28.9 ps, tap means within 6.9 ps, SRAM leads
  31.0 to 37.4 ps, latest register 43.6 ps after its macro's pin, branches
  -4.6 to +4.2 ps. At FF (``CLOCK_CORNER=fast``) it fails on 9 lines: tap
  means within 10.3 ps (limit 10) and 8 of 50 branches 5.1 to 7.2 ps off
  (one -6.7 ps), the miss of release 1.3 with the same cause.
* ``make check-clock-layers`` passes (113 trunk nets on M6 and M7 but for
  pin access), ``make check-vt-share`` passes at 10.9% SLVT, and the
  derate, route and reset checks pass (reset 2 of 2).
* ``make scan-sim`` shifts 18,489 flops on 17 chains with 0 errors.
* ``make clock-activity`` passes: 32 gates in the workload and
  back-pressure runs, no missed edge, extra openings within margin.
* ``make model-check`` fails as listed: 28 to 30 of 34 or 35 port groups
  within 2 ps or 1%, the others off by up to 8.1 ps, all on the safe side.
* ``make equiv`` proves the placed netlist equal to the RTL.

Power by kind of cell (``scripts/power_units.py``): macro Liberty 16.41 mW,
flip-flops 11.24, clock buffers 7.50 (488 cells), repair and port buffers
7.23, other logic 4.90, clock gates 3.20. The 0.63 mW of logic over release
1.3 sit in the flip-flops and the repair buffers.
