record-7: whole sign-off of the release 1.3 layout
==================================================

The release 1.3 layout of run tree-8 (flow at 8 threads from commit 91f834f,
views from 0ec1a8e) was judged by the whole sign-off with ``--record``
(``signoff run signoff/ccp.toml -j 4 --record``, 37 minutes), which renewed
``runs/signoff.csv``. Its verdict is SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 591 s
    PASS  electrical   13 of 13 items passed, 841 s
    PASS  slack        36 of 36 items passed, 844 s
    PASS  power        4 of 4 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  clocks       16 of 16 items passed, 1961 s
    PASS  gatesim      24 of 24 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 2137 s
    PASS  mutants      2 of 2 items passed, 2207 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first try stopped on LVS (``1195044 wires, vias or pins of the database are
missing from the GDS``): the flow had been rerun with ``make final`` alone,
so the GDS in the build folder was still that of record-6. ``make gds``
merged it again and the whole run started over; ``make signoff`` builds the
GDS itself, so a release run cannot meet this.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.2 (record-4)
     - record-6
     - record-7
   * - setup slack, func SS
     - +7.1 ps
     - +12.8 ps
     - +10.4 ps
   * - hold slack, FF / TT / SS
     - +11.8 ps at FF
     - +9.0 / +17.6 / +26.5 ps
     - +9.0 / +13.4 / +19.5 ps
   * - port registers from their mean, SS
     - 10.8 ps
     - 13.8 ps
     - 13.7 ps (limit 34.48 ps)
   * - clock slew at the register pins, TT
     - 27.0 ps
     - 33.8 ps
     - 35.1 ps (limit 60)
   * - static drop, worse rail
     - 1.39%
     - 2.66% (18.65 mV)
     - 1.90% (13.31 mV)
   * - power / macro / logic
     - 93.84 / 58.39 / 35.46 mW
     - 91.78 / 58.35 / 33.43 mW
     - 91.79 / 58.35 / 33.43 mW
   * - cells synthesized / laid out
     - 58,133 / 81,624
     - 58,133 / 81,792
     - 58,133 / 81,266
   * - hold buffers (``hold*`` instances of the final DEF)
     - 1,921
     - 2,133
     - 1,827

The logic power goal (at most 34.10 mW) holds with 0.67 mW to spare. By kind
of cell (``scripts/power_units.py``): flip-flops 10.97 mW, clock buffers
7.28 (464 cells), repair and port buffers 6.88, other logic 5.10, clock
gates 3.20, macros' Liberty 16.35.

Two builds
----------

The same commit built at 4 threads in a clean clone (``make final gds
THREADS=4``, 11 minutes) gave a final DEF equal byte for byte to this one
(the GDS differs only in its header's date). Sign-off's power check on that
build (``signoff run signoff/ccp.toml --only power -D build=...``, run
threads-4b) passed, 4 of 4, with 91.79 mW, macro 58.35 mW and logic
33.43 mW, so the logic power goal holds on both builds (design review R6).

Own checks on the same layout
-----------------------------

``make clock-report`` at SS passes every line: insertion 364.5 ps, skew
44.6 ps, registers 341.6 to 364.5 ps (22.9 ps), tap means 354.0 to 358.5 ps
(4.4 ps), SRAM leads 30.9 to 35.7 ps at all 20 pins, latest register at most
43.0 ps after its macro's pin, every set and slot branch within -3.6 to
+4.3 ps of the other registers, 464 clock buffers. At FF (``CLOCK_CORNER=fast``)
the tap means spread 13.6 ps and 6 of 50 branches lie 5.6 to 7.7 ps off,
which miss their limits, so the report exits 1 there; the cause is in
``runs/tree-1.rst`` (section Tap means at FF). The floorplan check passes,
its ``strip_clock`` rule with 625 strip registers behind 4 strip taps. Clock
layers pass (trunk wire on M6 and M7), SLVT is 9.2% of the instances. The
model check fails as listed in ``signoff/pending``: 29 to 31 of 34 or 35
port groups, up to 8.3 ps, all on the safe side. Global routing ended 48
tracks over the adjusted capacity (28 on record-6), every edge with free
tracks, with no router violation.

Drop split
----------

The split by grid level was measured as in record-6, on the grid netlist of
this run's layout database (``scripts/grid_netlist.tcl``) with this run's
currents (``scripts/drop_levels.py``), at each rail's worst pin and, with
``--points``, at all 68 buffers of the trunk and the taps, whose centres
``scripts/clock_points.py`` reads from the final DEF
(``runs/record-7_drop_VDD.csv``, ``runs/record-7_drop_VSS.csv``, both written
by ``drop_levels.py``).

.. list-table:: Drop per level at the worst pin (mV)
   :header-rows: 1

   * - Level
     - VDD, ``clk_trunk_2_6`` (67.1, 45.1)
     - VSS, ``clk_tap_2_leaf0`` (7.5, 110.7)
   * - bump and M8/M9 mesh
     - 0.1
     - 0.9
   * - via stacks
     - 2.4
     - 2.2
   * - M5 straps
     - 0.2
     - 0.6
   * - rails
     - 7.1
     - 8.3
   * - SRAM pins
     - 0.0
     - 0.0
   * - sum, against sign-off's figure at that pin
     - 9.8 of 9.76
     - 12.0 of 13.31

About 151,000 resistors of each rail have no current in sign-off's table and
count as carrying none, which is why the VSS split accounts for 12.0 of
13.3 mV. At the 68 buffers the rails take at most 7.1 mV (VDD,
``clk_trunk_2_6``) and 7.1 mV (VSS, ``clk_side_5``), against 11.5 and 12.2 mV
on record-6. The specification's drop budget gives the rails 9 mV from
release 1.3 on (section Power grid).
