release-1.5: make signoff with the release bars from a clean checkout
======================================================================

Ci-dry-16: CI from a clean clone
--------------------------------

``.ci/run`` on a clean clone of 4eba43e with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set passed in 24 minutes 31 seconds
(1,471 s). Its final DEF is that of layout-15 byte for byte (md5
ca6cac27...); the lock check was not applicable there (no lock folder beside
the clone), as in CI. It ran beside the release run below, from its 15th to
its 39th minute.

Release-1.5: commit 4eba43e
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 4eba43e
with the lock folder beside it, in 88 minutes. The flow gave the final DEF
of layout-15 byte for byte (md5 ca6cac27...), and ``rebuilt`` held the
committed views equal to the built ones. Sign-off with the release bars,
the lock and record checks included, says SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  slack        36 of 36 items passed, 999 s
    PASS  bench        16 of 16 items passed, 1049 s
    PASS  power        4 of 4 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  rtl          7 of 7 items passed, 2088 s
    PASS  gatesim      24 of 24 items passed, 2468 s
    PASS  clocks       16 of 16 items passed, 2730 s
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  mutants      2 of 2 items passed, 2967 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line gives setup slack +16.3 ps, hold slack +8.7 ps, power
92.388 mW and logic power 34.011 mW, those of record-9. Its mutants check
left only survivors 100 and 101, those of release 1.0 (``tb/README.rst``).
The bench check ran the whole bench of this commit, the thirteen cases of
bottom_rows behind ctu_end included.

The project's own checks of the same layout passed: floorplan (largest
region density 67.7%, channel_north_0), clock report at SS (insertion
338.6 ps, skew 44.9 ps, tap means within 6.9 ps, SRAM leads 31.4 to
37.0 ps), clock layers, SLVT share 8.4%, derates, reset 2 of 2, scan 17
chains and 18,493 flops with no error, clock activity 32 gates in both runs,
and the equivalence of the placed netlist. The model check failed as listed
(31 of 34 and 32 of 35 port groups, the same figures as record-9), so
``make signoff`` ended with exit status 1. The clock report at FF is not
part of ``make signoff``; record-9 gives its figures.

Threads-4d, the 4-thread build of the same commit, is recorded in
``runs/layout-15.rst``.
