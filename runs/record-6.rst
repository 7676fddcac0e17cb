record-6: whole sign-off of the release 1.3 layout
==================================================

The release 1.3 layout (flow at 8 threads from commit b124438, views from
02a573d) was judged by the whole sign-off with ``--record``
(``signoff run signoff/ccp.toml -j 4 --record``, 45 minutes), which renewed
``runs/signoff.csv``. Its verdict is SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  electrical   13 of 13 items passed, 896 s
    PASS  slack        36 of 36 items passed, 903 s
    PASS  power        4 of 4 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1452 s
    PASS  rtl          7 of 7 items passed, 1845 s
    PASS  clocks       16 of 16 items passed, 2298 s
    PASS  gatesim      24 of 24 items passed, 2359 s
    PASS  drc          3 of 3 items passed, 2655 s
    PASS  mutants      2 of 2 items passed, 2709 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Two earlier whole runs did not count. Record-5, on the first layout of
release 1.3 (commit b44060f), failed the clock slew at TT on 283 register
pins (72.0 ps) and the pending row of the logic power goal, which then held
(``runs/tree-1.rst``). A first try of record-6 stopped at once, since the
spine's soft partial blockage had reached the DEF, which sign-off's reader
refuses; the blockage is now removed after placement.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.2 (record-4)
     - record-6
   * - setup slack, func SS
     - +7.1 ps
     - +12.8 ps
   * - hold slack, FF / TT / SS
     - +11.8 ps at FF
     - +9.0 / +17.6 / +26.5 ps
   * - port registers from their mean, SS
     - 10.8 ps
     - 13.8 ps (limit 34.48 ps)
   * - clock slew at the register pins, TT
     - 27.0 ps
     - 33.8 ps (limit 60)
   * - static drop, worse rail
     - 1.39%
     - 2.66% (18.65 mV)
   * - power / macro / logic
     - 93.84 / 58.39 / 35.46 mW
     - 91.78 / 58.35 / 33.43 mW
   * - cells synthesized / laid out
     - 58,133 / 81,624
     - 58,133 / 81,792
   * - hold buffers
     - 1,921
     - 2,133

The logic power goal (at most 34.10 mW) holds with 0.67 mW to spare. By kind
of cell (``scripts/power_units.py``): flip-flops 10.95 mW, clock buffers
7.31 (464 cells, 8.57 on release 1.2), repair and port buffers 6.89, other
logic 5.10, clock gates 3.19 (3.86). A 4-thread build of the same commit
gave a final DEF equal byte for byte to this one, so sign-off's power check
on it was not run again (threads-4). Later a clean clone of commit 650a705
built at 4 threads (``make final THREADS=4``) gave the same final DEF as
release-1.3a, and sign-off's power check on it passed, 4 of 4, with
91.78 mW and logic 33.43 mW.

Own checks on the same layout
-----------------------------

``make clock-report`` at SS fails on one figure, the set and slot branch
``clk_early_24`` (10 registers) at -6.6 ps from the other registers' mean
against 5 ps; insertion 365.9 ps, skew 46.5 ps, registers 341.8 to 365.9 ps,
tap means within 4.4 ps, SRAM leads 31.2 to 37.1 ps at all 20 pins, latest
register at most 43.9 ps after its macro's pin, 464 clock buffers. At FF
(``CLOCK_CORNER=fast``) the tap means spread 13.8 ps and four branches lie
5.4 to 7.2 ps off, which miss their limits. The report was seen to fail on a
DEF with one tap made BUFx2 (``FAIL tap means: 40 taps, 341.3 to 417.0 ps,
within 75.7 ps``). The floorplan check passes, its ``strip_clock`` rule with
625 strip registers behind 4 strip taps, and it failed once on a DEF with the
first strip tap moved to x = 31 um (``FAIL strip_clock: ... 1 clock cells on
their way outside the strip: clk_tap_0``). Clock layers pass (112 trunk
nets), SLVT is 8.5%, clock activity 32 of 32 gates, scan 18,407 flops on 17
chains with no error. The model check fails as listed in
``signoff/pending``: 29 to 31 of 34 or 35 port groups, up to 10.2 ps on the
safe side. The flow's timer puts the slew at the loads of ``clk_trunk_2_8``
at 63.2 ps at SS (three pins); sign-off's clock slew check, which reads TT,
passes.

Drop split
----------

The split by grid level was measured as in record-4, on the grid netlist of
this run's layout database (``scripts/grid_netlist.tcl``) with this run's
currents (``scripts/drop_levels.py``), at each rail's worst pin and, with
``--points``, at all 68 buffers of the trunk and the taps
(``runs/record-6_drop_VDD.csv``, ``runs/record-6_drop_VSS.csv``).

.. list-table:: Drop per level at the worst pin (mV)
   :header-rows: 1

   * - Level
     - Budget
     - VDD at ``clk_trunk_2_6`` (66.9, 45.1)
     - VSS at ``clk_trunk_2_5`` (7.2, 57.2)
   * - bump and M8/M9 mesh
     - 6
     - 0.1
     - 0.9
   * - via stacks
     - 8
     - 3.7
     - 3.1
   * - straps
     - 3
     - 0.3
     - 0.5
   * - rails
     - 2
     - 11.6
     - 13.0
   * - SRAM pins
     - 2
     - 0.0
     - 0.0
   * - split / sign-off's worst figure
     -
     - 15.6
     - 17.5 / 18.65

The rails are over their share at 11 (VDD) and 10 (VSS) of the 68 buffers,
worst at the eighths, where a BUFx24 and its side buffer stand in one rail
segment. At the taps the drop is at most 6.3 mV on VDD and 9.4 mV on VSS.
The fix, a side buffer a few rows away on rails of its own, was not made.

The setup path of release 1.2
-----------------------------

Release 1.2's worst setup end, ``cmd_data[49]`` to ``u_seq.command[49]``
(+7.1 ps in sign-off), was traced in the flow's timer on both layouts at SS.
On release 1.2 the capture register's clock arrives at 275.8 ps against the
port budget's reference of 334.5 ps, and the path carries four hold buffers
(162 ps), three of them BUFx4 that Vt recovery had moved to RVT at 43 ps
each. On release 1.3 the capture clock is 279.5 ps against 338.0 ps, the
hold buffers take 135 ps, and the input buffer is an RVT BUFx4 (50.7 ps,
against an SLVT BUFx6f of 21.4 ps before). The flow's slack on the path went
from +12.5 to +15.3 ps, and sign-off's worst setup from +7.1 to +12.8 ps at
another end. What moved the path between releases is the hold buffers and
their threshold voltage, not the capture clock, which stays 58.5 to 58.7 ps
before the reference on both.

CI
--

The clean-checkout CI run ci-dry-11 (commit 30a0dc1, empty HOME) failed in
the floorplan check on the placed layout, where the strip's clock rule found
no taps, since the tree is not built yet. The rule now says SKIP there with
its reason and applies to the final layout, which CI checks as well. CI then
passed from a clean clone of a3ed094 in 20 minutes (ci-dry-12), and its
final DEF equals the release layout byte for byte.
