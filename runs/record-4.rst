record-4: whole sign-off of the release 1.2 layout
===================================================

The release 1.2 layout (run power-11, flow at 8 threads from commit 1b9b261,
with the clock trim of f46a3b6) was judged by the whole sign-off with
``--record`` (``signoff run signoff/ccp.toml -j 4 --record``, 42 minutes),
which renewed ``runs/signoff.csv``. Its verdict is SIGNOFF OPEN, because the
one failed item is the logic power goal, a row of ``signoff/pending``::

    PASS  slack        36 of 36 items passed, 571 s
    PASS  clocks       16 of 16 items passed, 1892 s
    PASS  electrical   13 of 13 items passed, 566 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  power        4 of 4 items passed, 885 s
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 2523 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail logic_power_mw: 35.458 (at most 34.1)
    SIGNOFF OPEN ccp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The other checks passed as well: lock, rebuilt (the committed views equal
those built from this layout), placement, size, structure, grid, design,
crossings, parasitics, corners, coverage, equiv, routing, bench, macros, rtl,
exceptions, constrained and sdc.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-sign)
     - record-4
   * - setup slack, func SS
     - +20.2 ps
     - +7.1 ps (``cmd_data[49]`` to ``u_seq.command[49]``)
   * - hold slack, FF
     - +11.8 ps
     - +11.8 ps
   * - port registers from their mean, SS
     - 18.5 ps at most
     - 10.8 ps (1,273 registers, limit 34.48 ps)
   * - clock pin slew, TT
     -
     - 27.0 ps (limit 60)
   * - static drop, VDD / VSS
     - 2.34% / 1.73%
     - 1.39% / 1.11% (9.7 / 7.8 mV)
   * - power / macro / logic
     - 161.0 / 123.0 / 38.0 mW
     - 93.84 / 58.39 / 35.46 mW
   * - cells synthesized / laid out
     - 58,067 / 81,041
     - 58,133 / 81,624

Setup slack fell from +20.2 to +7.1 ps, and the worst end is now a command
port input, whose budget is 55% of the period. Vt recovery gives away slack
above the repairs' margin by design; the path was not traced further to say
how much of the fall it caused. Sign-off's rtl check rests 426 of
57,258 compare points on random cycles, as in earlier runs; its equiv check
proves all outputs, registers and clocks equal to the synthesized netlist.

Drop split
----------

The split by grid level was measured again, as in run pdn-1, on the grid
netlist of this run's layout database (``scripts/grid_netlist.tcl``) with
this run's currents (``scripts/drop_levels.py``), at each rail's worst pin.
Both worst pins are now clock buffers of the tree, not SRAM supply pins.

.. list-table:: Drop per level at the worst pin (mV)
   :header-rows: 1

   * - Level
     - Budget
     - VDD at (155.8, 160.1)
     - VSS at (7.6, 28.6)
   * - bump and M8/M9 mesh
     - 6
     - 2.3
     - 1.1
   * - via stacks
     - 8
     - 3.1
     - 1.3
   * - straps
     - 3
     - 0.7
     - 0.2
   * - rails
     - 2
     - 3.7
     - 4.0
   * - SRAM pins
     - 2
     - 0.0
     - 0.0
   * - split / sign-off's drop
     -
     - 9.7 / 9.7
     - 6.6 / 7.8

The via stacks, over their share on release 1.0, are now within it. The
rails are over theirs at both points, where a BUFx12f of the tree draws its
current from one rail between two M5 straps. The specification's budget
gives the rails' row the new figure with that reason; no grid change was
tried. About 152,000 of each rail's resistors have no current in sign-off's
table and count as carrying none, which is why the VSS split reads 1.2 mV
low.

The own checks of the same layout (power-11): floorplan, route, derates,
SLVT share 10.3%, reset simulation 2 of 2, scan shift 17 of 17 chains,
clock-activity 32 of 32 gates, clock layers and the clock report passed,
the equivalence proof of the placed netlist ended EQUIVALENT, and the model
check failed on 4 or 5 port groups by up to 8.6 ps on the safe side, as
listed in ``signoff/pending``.
