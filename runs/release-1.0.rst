release-1.0: the release run from a clean checkout
===================================================

Commit 0a09f05, checked out into an empty folder with an empty ``build/``
(a link to a new cache folder). Command::

    make signoff SIGNOFF_FLAGS=--release

It ran from 10:02 to 10:59 on 2026-12-22: synthesis to the merged GDS and its
picture in 4 minutes on 8 threads, the bump sites and the hand-off views, the
whole sign-off ``signoff run signoff/ccp.toml --release`` on 4 cores in 38
minutes, and the project's own checks of the same layout. The layout is the
one of clock-2c and ci-dry-7: the same slacks, cell count and overflow.

Earlier attempts
----------------

* rel-1, on commit 0b12591, passed the flow and the own checks but for the
  model check; its sign-off step ended with SIGNOFF ERROR at once, because
  sign-off takes ``--release`` and ``--record`` only in separate runs. The
  Makefile's comment that named both was wrong and now names ``--release``.
* rel-2, on commit 0a09f05, was cut off with the machine before it ended,
  and its log was lost. Nothing of it is used here.

Sign-off with the release bars
------------------------------

Every check, as printed (the notes are left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  crossings    9 of 9 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 533 s
    PASS  electrical   13 of 13 items passed, 533 s
    PASS  slack        36 of 36 items passed, 536 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  bench        16 of 16 items passed, 1006 s
    PASS  macros       11 of 11 items passed, 1006 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  coverage     3 of 3 items passed, 1133 s
    PASS  power        4 of 4 items passed, 1140 s
    PASS  routing      6 of 6 items passed, 1444 s
    PASS  ir           2 of 2 items passed, 1517 s
    PASS  exceptions   3 of 3 items passed, 1584 s
    PASS  clocks       16 of 16 items passed, 1585 s
    PASS  constrained  19 of 19 items passed, 1585 s
    PASS  sdc          23 of 23 items passed, 1586 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 2197 s
    PASS  mutants      2 of 2 items passed, 2249 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the run: setup slack +21.15 ps and hold slack +11.78 ps over both
modes and every corner, power 161.01 mW (workload, TT), wire length
about 766,100 um, 57,978 synthesized cells, die 45,697 um2, 512 cycles a pair and
a latency of 34 cycles. ``rebuilt`` held the committed abstract and the five
timing models in ``views/`` equal to those just built from this layout.

Sign-off's notes that say what it left out or estimated: paths that touch
the SRAM macros and their power are estimates, since the macros' views are
typical only; one set of RC rules serves the slow and the fast corner; the
drc deck ran on 96 of the die's 480 windows, and 45,426 markers in 13 rules
that stock blocks break too are not judged; the rtl proof rests on random
cycles for 419 of 57,230 compare points; glitch power is left out; mutant
survivors 98 and 99 are the ones ``tb/README.rst`` discusses.

The project's own checks
------------------------

Run by the same ``make signoff`` on the same layout:

============================ ========================================================
Check                        Result
============================ ========================================================
floorplan and density        FLOORPLAN CHECK PASSED; densest region channel_north_1
                             at 67.5%; 17 chains, 18,404 scan flops
clock report (SS)            PASS: insertion 327.5 ps, skew 54.2 ps, 20 of 20 SRAM
                             clock pins 31.7 to 38.6 ps ahead of their registers
clock layers                 PASS: trunk wire on M6/M7 but for pin access
Vt share                     PASS: SLVT 23.1% of 81,041 instances
derates                      PASS in the functional, shift and layout SDCs
route check                  ROUTE CHECK PASSED: 0 router violations, flow setup
                             +23.1 ps, hold +12.1 ps; overflow held by its pending row
reset simulation             2 passed, 0 failed
scan shift, final netlist    17 chains passed, 0 failed
model check                  FAIL: func_ss 30 of 34 port groups, func_tt 30 of 34,
                             func_ff 31 of 34, shift_ss 31 of 35, shift_ff 32 of 35
equivalence, placed netlist  EQUIVALENT
============================ ========================================================

``make signoff`` ended with exit status 1, from the model check alone.

Record run record-2
-------------------

Sign-off writes ``runs/signoff.csv`` only in a run without the release bars,
so a second whole run of the same build followed (11:26 to 12:05)::

    signoff run signoff/ccp.toml -D build=build/ccp -j 4 --record --out build/signoff/record-2

It said ``SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` with the same figures, and wrote the committed
``runs/signoff.csv``. Its cell area, 13,426.6 um2, replaces the 13,627.2 um2
of record-1, which came from a run of four checks only.

What is open
------------

* Global-route overflow: 31 tracks over the adjusted capacity, every edge
  with free tracks, and no router violation (pending row route_overflow).
* Model check: 2 to 4 port groups per view off by up to 5.8 ps at SS, all on
  the safe side; cause traced in model-check-3 and model-check-4 (pending
  row model_check).

Neither is a check of sign-off's, so its verdict does not include them; the
README lists both with the release.
