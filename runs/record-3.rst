record-3: the release 1.0 layout rebuilt and signed off again
==============================================================

Before the ECO of release 1.1 was started, the 1.0 layout was rebuilt on
this machine from commit 52ca15d with an empty ``build/`` and judged by a
whole ``make signoff`` (without ``--release`` and without ``--record``, so
``runs/signoff.csv`` was not written). The flow took 4 minutes on 8
threads, the whole run 57 minutes, sign-off itself 41 minutes on 4 cores.
The run is named record-3 because its figures stand beside those of the
record runs of release 1.0.

The rebuilt layout is the release layout: sign-off's ``rebuilt`` check held
the committed abstract and the five timing models equal to the ones built
from it (6 of 6 items), and every figure below equals release-1.0.

Sign-off, as printed (notes left out)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  slack        36 of 36 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  clocks       16 of 16 items passed, 2217 s
    PASS  drc          3 of 3 items passed, 2373 s
    PASS  mutants      2 of 2 items passed, 2437 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.0
     - record-3
   * - setup slack, func SS
     - +21.15 ps
     - +21.15 ps
   * - hold slack, func FF
     - +11.78 ps
     - +11.78 ps
   * - static drop VDD / VSS
     - 2.34% / 1.73%
     - 2.34% / 1.73% (16.4 / 12.1 mV)
   * - power, workload at TT
     - 161.0 mW
     - 161.0 mW
   * - synthesized cells, placed cells
     - 57,978, 81,041
     - 57,978, 81,041

The project's own checks gave what they gave on release-1.0: floorplan and
density, clock report (20 of 20 SRAM clock pins 31.7 to 38.6 ps ahead),
clock layers, SLVT 23.1%, derates, route check, reset simulation 2 of 2,
scan shift 17 of 17 chains and the equivalence proof of the placed netlist
passed, and the model check failed as listed in ``signoff/pending``::

    FAIL model-check func_ss: 30 of 34 port groups within 2 ps or 1%, 14 figures outside

so ``make signoff`` ended with exit status 1.

The drop maps ``doc/drop_release-1.0_VDD.png`` and ``..._VSS.png`` and the
measured column of the specification's drop budget come from this run's ir
folder. The level split was made by hand from the grid netlist of
``scripts/grid_netlist.tcl`` and ``scripts/drop_levels.py`` at each rail's
worst pin; no make target runs it. About 152,000 of the grid's resistors have
no current in sign-off's table and count as carrying none, so the split
accounts for 16.3 of 16.4 mV on VDD and 11.0 of 12.1 mV on VSS.
