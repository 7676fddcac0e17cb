rebuild-1.1: releases 1.0 and 1.1 built again from their commit
================================================================

Release 1.2 moved the main line to a new netlist, so releases 1.0 and 1.1 are
rebuilt from release commit 36fe592, which holds the 1.0 RTL and flow and the
1.1 ECO. In a worktree of that commit, with an empty build folder, ``make
final`` (8 threads, 3 min 50 s) and ``make eco-final`` (18 s) gave final DEFs
equal byte for byte to those of the clean-checkout release run release-1.1::

    cmp build/ccp/6_final.def (release-1.1)       -> identical, 102,489,588 bytes
    cmp build/ccp_eco1/6_final.def (release-1.1)  -> identical, 102,498,169 bytes

``signoff lock`` at that commit now fails, because the lock holds the bench
and model of release 1.1, which the commit keeps as patches in ``eco/``::

    fail files: 2 of 4 locked files are missing or changed: model/ccp_model.sv, tb/ccp_tb.sv
    LOCK FAIL

Sign-off itself was not run again on either release, and the GDS and views
were not rebuilt. Release 1.0 at 0a09f05 has the same RTL and flow as the base
of 36fe592 and was not built separately.
