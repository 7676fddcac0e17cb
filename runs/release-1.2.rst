release-1.2: make signoff with the release bars from a clean checkout
======================================================================

A clone of commit c64b00e in a fresh folder, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` once, on 8 threads for the flow
and 4 cores for sign-off, in 75 minutes. The flow's final DEF came out equal
byte for byte to that of run power-11, whose whole sign-off is record-4.
Sign-off's verdict with the release bars is SIGNOFF FAIL, on the one goal
that stands open in ``signoff/pending``, since the release bars allow no open
item::

    PASS  slack        36 of 36 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1358 s
    PASS  clocks       16 of 16 items passed, 2353 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  mutants      2 of 2 items passed, 2822 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail logic_power_mw: 35.458 (at most 34.1)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ccp (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, levels, faults

The clone had no lock folder beside it, so sign-off's lock check had nothing
to compare (N/A). In the working tree the lock check passed on the same
commit's files (record-4, and ``signoff lock``). The record check held every
figure within 2% of ``runs/signoff.csv`` (record-4). The other 26 checks
passed, as in record-4.

The project's own checks of the same layout passed: bump sites, floorplan
and density, clock report (insertion 355.5 ps, skew 49.8 ps, 20 of 20 SRAM
leads), clock layers, SLVT share 10.3%, derates, route check, reset
simulation 2 of 2, scan shift 17 of 17 chains, clock activity 32 of 32 gates,
and the equivalence proof of the placed netlist (EQUIVALENT). The model check
failed as listed in ``signoff/pending``::

    FAIL model-check func_ss: 29 of 34 port groups within 2 ps or 1%, 17 figures outside

so ``make signoff`` ended with exit status 1.

CI ran from a clean clone of 37b8ce6 with an empty HOME (run ci-dry-10) and
passed in 18 minutes, beside this run; the commits after it change documents
and run records only.
