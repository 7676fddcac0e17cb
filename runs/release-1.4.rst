release-1.4: make signoff with the release bars from a clean checkout
======================================================================

Release-1.4a: commit 1962108
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 1962108
with the lock folder beside it. The flow gave the final DEF of layout-14
byte for byte, and ``rebuilt`` held the committed views equal to the built
ones. Sign-off said SIGNOFF FAIL on one item of its record check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 873 s
    PASS  bench        16 of 16 items passed, 1201 s
    PASS  clocks       16 of 16 items passed, 2817 s
    PASS  mutants      2 of 2 items passed, 3405 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 364, recorded as 366 (within 0.02)
    SIGNOFF FAIL ccp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

That commit still held release 1.3's ``runs/signoff.csv``; record-8 had
renewed it in its own checkout, and the renewed file was committed only in
7d83540. The run was stopped during the project's own checks, and the
release run was made again from a clean clone of 7d83540, whose flow,
constraints, RTL, bench and views are those of 1962108.

Threads-4c: a 4-thread build
----------------------------

``make final THREADS=4`` on a clean clone of 1962108 gave the final DEF of
layout-14 byte for byte (md5 2822e6bc...), and sign-off's power check on
that build (``signoff run --only power``) gives 92.48 mW, logic 34.06 mW, so
the logic power goal holds on both builds.

Ci-dry-15: CI from a clean clone
--------------------------------

``.ci/run`` on a clean clone of 7d83540 with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set passed in 28 minutes 51 seconds. Its
final DEF is that of layout-14 byte for byte; the lock check was not
applicable there (no lock folder beside the clone), as in CI.

Release-1.4: commit 7d83540
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 7d83540
with the lock folder beside it. The flow gave the final DEF of layout-14
byte for byte (md5 2822e6bc...), and sign-off with the release bars, the
lock and record checks included, says SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  slack        36 of 36 items passed, 968 s
    PASS  bench        16 of 16 items passed, 1069 s
    PASS  power        4 of 4 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  clocks       16 of 16 items passed, 2687 s
    PASS  gatesim      24 of 24 items passed, 2843 s
    PASS  drc          3 of 3 items passed, 3245 s
    PASS  mutants      2 of 2 items passed, 3324 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutants check left only survivors 100 and 101, those of release 1.0
(``tb/README.rst``). The bench check ran the whole bench of this commit,
bottom_rows behind ctu_end included.

The project's own checks of the same layout passed (floorplan, clock report
at SS, clock layers, SLVT share, derates, route check, reset 2 of 2, scan 17
of 17 chains, clock activity 32 gates, equivalence of the placed netlist)
but the model check, which is listed (28 to 30 of 34 or 35 port groups, the
same figures as on layout-14), so ``make signoff`` ended with exit status 1
after 97 minutes. The whole run shared the machine with the CI run ci-dry-15
for its first half.
