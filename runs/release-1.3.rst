release-1.3: make signoff with the release bars from a clean checkout
======================================================================

Release 1.3 was judged twice from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``, each time on a fresh clone of the commit in a new
folder, with an empty build folder and the lock folder beside the clone, so
that sign-off's lock check ran (in release-1.2 it was not applicable). The
flow ran on the Makefile's 8 threads, sign-off on 4 cores.

release-1.3a: commit 650a705, the first release 1.3 layout
----------------------------------------------------------

The first run judged commit 650a705, whose layout is that of record-6, and
took 70 minutes. Its final DEF came out equal byte for byte to that of
record-6. Sign-off's verdict with the release bars is SIGNOFF PASS, with
every check but the four that do not apply to this block::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  slack        36 of 36 items passed, 562 s
    PASS  power        4 of 4 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1775 s
    PASS  clocks       16 of 16 items passed, 1788 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2347 s
    PASS  mutants      2 of 2 items passed, 2408 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures: power 91.78 mW, macro 58.35 mW, logic 33.43 mW; setup
+12.8 ps, hold +9.0 ps; static drop 2.66% (18.65 mV). Of the project's own
checks the clock report failed on the one set and slot branch listed in
record-6 (``FAIL branch clk_early_24: 10 registers, mean 350.6 ps, -6.6 ps
from the other registers' 357.2 ps (limit 5)``), and the model check failed
at all five views as listed in ``signoff/pending`` (29 to 31 of 34 or 35
port groups); the floorplan, clock layer, Vt share, derate, route, reset,
scan and clock-activity checks and the equivalence proof of the placed
netlist passed, so ``make signoff`` ended with exit status 1.

This layout is not the release: the next commits stand each eighth's side
buffer on rails of its own (run tree-8, design review R5), which takes the
static drop to 1.90% and passes every line of the clock report at SS. The
run stays on record as the first clean-checkout SIGNOFF PASS of the release
1.3 tree.

release-1.3: commit 50c973f, the release layout
-----------------------------------------------

The second run judged commit 50c973f, whose layout is that of run tree-8 and
record-7, and took 74 minutes. Its final DEF came out equal byte
for byte to that of record-7, and so did that of the clean-checkout CI run
ci-dry-13 on the same commit (20 minutes, passed) and that of the 4-thread
build (threads-4b). Sign-off's verdict with the release bars is SIGNOFF
PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  slack        36 of 36 items passed, 738 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  clocks       16 of 16 items passed, 1971 s
    PASS  gatesim      24 of 24 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held every figure within its margin of ``runs/signoff.csv``
(record-7). Sign-off's reasons for the four that do not apply::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run

The project's own checks of the same layout: bump sites, floorplan and
density (``strip_clock`` with 625 strip registers behind 4 taps), the clock
report at SS (``PASS clock_report``: insertion 364.5 ps, skew 44.6 ps, 20 of
20 SRAM leads, every branch within 5 ps), clock layers, SLVT share 9.2%,
derates, route check (0 router violations), reset simulation 2 of 2, scan
shift 17 of 17 chains, clock activity 32 of 32 gates, and the equivalence
proof of the placed netlist (EQUIVALENT) passed. The model check failed at
all five views as listed in ``signoff/pending``, all on the safe side::

    FAIL model-check func_ss: 30 of 34 port groups within 2 ps or 1%, 16 figures outside

so ``make signoff`` ended with exit status 1. Not judged by the clock report
in this run: the figures at FF, which ``make signoff`` does not ask for; on
the same layout they miss (tree-8, ``runs/tree-1.rst``).
