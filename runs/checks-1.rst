checks-1: scan shift, reset and equivalence checks
==================================================

The three project checks were run on the placed layout with 18,352 scan flops
(``3_place.odb``, whose stitch report gives chains of 1,140 and 1,141 flops on
``clk`` and 98 on ``reg_clk``) and on the RTL it was synthesized from. Each was
also run on a bad input to see it fail.

=============== ======== ============================================================
Target          Time     Result
=============== ======== ============================================================
make scan-sim   70 s     17 of 17 chains pass, 256 bits checked per clk chain
make reset-sim  1 s      fails: pred_comp and pred_last unknown after the first reset
make equiv      30 s     proved, exit 0
=============== ======== ============================================================

Scan shift
----------

``tests/scan_chains.py`` traces each chain in the netlist from ``scan_in`` to
``scan_out`` through buffers and inverters and holds its length to the stitch
report. The testbench then shifts a 31-bit LFSR sequence into all 17 inputs at
10 ns on both clocks, with ``scan_en`` high from an unknown start, and checks
that each ``scan_out`` repeats it exactly the chain's length later, inverted
where the chain has an odd number of inversions. The kit's RVT models are
copied for the L and SL names, the clock gates use our own model, and each
flop output gets 100 ps so that no flop sees its neighbor's new value in the
same time step.

Bad inputs:

* One flop's SE tied low in a copy of the netlist. The trace passes, and the
  simulation fails on that chain::

    chain 13: length 1141, inverting,  256 bits checked, 0 wrong and 256 unknown from cycle 1141
    scan chains: 16 passed, 1 failed

* One SI rewired past its flop. The trace fails before simulation::

    error: chain 10: 2 next stages after \u_downsample.first_row[34]$_DFF_P_

* An earlier routed layout whose placement had been redone since. Its chains
  were one flop shorter than the newer stitch report, and the trace stopped
  with ``chain 1: 1140 flops in the netlist, 1141 stitched``. The checks
  therefore take the newest of the placed and routed databases.

Reset
-----

Two runs start from all unknown registers and memories with both clocks
running. The first lowers ``rst_n`` before ``reg_rst_n`` and keeps
``pred_ready`` high, the second lowers ``reg_rst_n`` first and holds
``pred_ready`` low at every reset, so two core resets meet a stalled output
queue. Both also reset each domain alone in the middle of traffic, with an
access in the first cycle after release, and check that the readies and
``pred_valid`` are low while the core reset acts and ``reg_ack`` while the
register reset acts.

Both runs fail on the current RTL, and no other output is ever unknown::

  pred_comp unknown at 178 checks, first at 6.90 ns
  pred_last unknown at 178 checks, first at 6.90 ns
  reset run: 6086 checks, 356 failed

The output queue's entries have no reset, and the reset loads the top entry
with the unknown component and last flags of the IPF stage, so ``pred_comp``
and ``pred_last`` stay unknown behind a low ``pred_valid`` until the first
beat arrives. This is a listed miss of the RTL. A copy of ``ccp_output`` that
clears the entries in reset passes both runs with 0 failed, which shows that
the check clears once the outputs are defined.

Equivalence
-----------

The reference is written from the RTL without ``scan_out``, the netlist is
copied without that port, and the proof runs with ``scan_en`` at 0, both
clocks listed and the synthesis stages as hints. The RTL holds unknown values
(a read past the end of a three-entry array in ``ccp_seq`` among them), so the
proof lets an unknown of the RTL stand for any value of the netlist.

Bad inputs:

* A synthesized netlist with one inverter replaced by a buffer fails (exit 1)
  at ``pred_data[40]`` after 2 minutes, where the same netlist without the
  change is proved in 30 s.
* The routed layout of place-7 against the RTL as changed after its synthesis
  fails (exit 1) after 12 minutes, with 4,431 registers of the RTL without a
  partner.

Routed layouts
--------------

The shift simulation passes all 17 chains on both routed layouts below, in
100 s at 18,352 scan flops and 130 s at 18,341.

A routed layout of 18,352 flops, in which the gate copies of
``flow/cts_pre.tcl`` had split ``u_output.g_entry[1].u_entry_gate.u_icg`` into
eight gates, was not proved. The check ended without an answer (exit 2) after
15 minutes, because no relation between the registers of the two designs was
found, and so it did with the settings that let copied gates pair or count as
enables, and in the mode that lets the designs settle first. With both resets
named it ran out of its budget at 44 minutes. A copy of that netlist in which
the seven copies were joined back to their gate was proved in 33 s, and the
test enables of all eight gates trace back to ``scan_en``, so the copies are
the only thing that the proof cannot follow. The tool's lines are in
``tools/log_excerpts.rst``.

The newest routed layout has no gate copies. Its check fails (exit 1) because
``ccp_seq`` changed after its synthesis: the synthesized netlist of the same
run fails against the current RTL as well.

Open
----

* ``pred_comp`` and ``pred_last`` after reset, above.
* The equivalence of a routed layout with copies of clock gates, above. Until
  the proof follows them, the check passes only on layouts without copies.
* The equivalence check holds ``scan_en`` at 0, so it says nothing of the scan
  path, which only the shift simulation covers, and with ``control_rule: off``
  glitches and crossings go unchecked.

Follow-up
---------

The reset run's finding was fixed in ``ccp_output``: ``pred_comp`` and
``pred_last`` are held low while ``pred_valid`` is low. Both reset runs then
passed, also in the CI run ci-dry-1, which proves the placed netlist in CI.
