release-1.1: both releases from a clean checkout
================================================

Commit 36fe592, checked out into an empty folder with ``build/`` a link to a
new cache folder. Command::

    make signoff SIGNOFF_FLAGS=--release

It ran from 20:52 to 22:54 on 2026-12-22, 122 minutes in all: the 1.0 flow to
the merged GDS and its picture on 8 threads, the bump sites, the 1.0 views,
the whole sign-off of ``signoff/ccp.toml --release`` on 4 cores, the
project's checks of the 1.0 layout, and then release 1.1: the patched RTL
synthesized, the ECO stage on the 1.0 database to the GDS, its views, the
whole sign-off of ``signoff/ccp_eco1.toml --release`` on 4 cores and the
project's checks of the ECO layout. Both layouts are those of record-3 and
eco1-2, and every figure below equals those runs.

Sign-off of release 1.0 with the release bars
---------------------------------------------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  slack        36 of 36 items passed, 688 s
    PASS  clocks       16 of 16 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  mutants      2 of 2 items passed, 2436 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off of release 1.1 with the release bars
---------------------------------------------

Every check, as printed (the notes are left out)::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  frozen       13 of 13 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  crossings    9 of 9 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 633 s
    PASS  electrical   13 of 13 items passed, 802 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  slack        36 of 36 items passed, 810 s
    PASS  corners      11 of 11 items passed, 810 s
    PASS  equiv        6 of 6 items passed, 964 s
    PASS  routing      6 of 6 items passed, 1140 s
    PASS  macros       11 of 11 items passed, 1192 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  power        4 of 4 items passed, 1376 s
    PASS  bench        16 of 16 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  gatesim      24 of 24 items passed, 2077 s
    PASS  exceptions   3 of 3 items passed, 2264 s
    PASS  constrained  19 of 19 items passed, 2265 s
    PASS  clocks       16 of 16 items passed, 2265 s
    PASS  sdc          23 of 23 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 2472 s
    PASS  mutants      2 of 2 items passed, 2553 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccp-eco1: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` held ``views/eco1/`` equal to the views built from this layout,
``frozen`` held the 1.0 layout's ports, pins, pin order, outline, clock tree,
placement, base layers and M7 to M9 with V6 to V8, and ``goals`` held cells
added, removed, resized and moved at 0, with 21 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, func SS
     - +21.15 ps
     - +20.19 ps
   * - hold slack, func FF
     - +11.78 ps
     - +11.78 ps
   * - port skew, largest
     - 18.5 ps
     - 18.5 ps
   * - static drop VDD
     - 2.34% (16.4 mV)
     - 2.34% (16.4 mV)
   * - power, workload at TT
     - 161.0 mW
     - 161.0 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - synthesized cells, placed cells
     - 57,978, 81,041
     - 58,067, 81,041
   * - throughput, latency
     - 512, 34 cycles
     - 512, 34 cycles

The project's checks
--------------------

On both layouts the floorplan and density, clock report, clock layers,
SLVT share (23.1%), derates, route check, four-state reset simulation (on
the RTL for 1.0, on the ECO netlist for 1.1), scan shift through all 17
chains and the equivalence proofs (the placed 1.0 netlist, and the ECO's
edit on it for 1.1) passed. The model check failed on both, as
``signoff/pending`` lists::

    FAIL model-check func_ss: 30 of 34 port groups within 2 ps or 1%, 14 figures outside

so ``make eco-checks``, ``make eco-signoff`` and ``make signoff`` ended with
exit status 1. No other own check failed.

CI
--

``.ci/run`` from a clean clone of a3ffd4e with an empty ``HOME`` (run
ci-dry-9) passed in 16 minutes: function checks of 1.0, the flow through the
routed ECO, the early sign-off, the project's checks, and for release 1.1
the function checks of the patched copy, the ECO stage, its route check
(0 violations), sign-off's frozen check (13 of 13) and the proof of the
edit. The later commits change documents only.
