eco1: the metal-only ECO of release 1.1
=======================================

Release 1.1 makes an accepted START with mode 3, or with a width or height
code of 5 to 7, also set RESERVED_CMD. In the 1.0 netlist the
reserved-command flop takes ``valid & c63 & c62`` through an AO32, where
``c63 & c62`` is one NOR2 on the command register's inverted outputs and
reaches the AO32 through a BUFx3 (``rebuffer21835``) 40 um to the north. The
ECO computes ``S = c62 & (c63 | mode 3 | wide code | high code)`` on spare
gates and drives that buffer with S in place of the NOR2. Opcode 11 still
gives ``c63 & c62``, and the AO32, the flop and its reset term stay as they
are. ``flow/eco1_edit.tcl`` finds every object by query: the AO32 behind the
flop's repeaters, the input of it that comes from the opcode decode, and the
spare groups by distance.

Spares chosen
-------------

Group 14 (171.9, 51.7 um) has the smallest summed distance to the ten
command flops that the change reads, so it takes the seven gates that work on
them: two NOR2, the AOI22, the OAI22, a NAND2 and both INVx2. The last gate
needs a second AOI22, and group 21 (171.6, 71.7 um) is the nearest to both
group 14 and the buffer. Eight gates in all, listed in the integration
notes, section Spare cells; no spare flop is used.

Runs
----

eco1-1 tapped every command bit at its flop's QN net. ``command[56]`` stands
at (193, 85) um, 50 um from group 14, and the new branch raised its QN load
to 9.3 fF and its delay to 90 ps. Its path into ``u_seq.width_check_end[11]``
then had 0.5 ps of setup slack in the flow's timer, against 23.1 ps on 1.0
(the path's lines are in ``tools/log_excerpts.rst``, section eco1).

eco1-2, the committed stage, takes each bit from the net nearest the group
among the QN net and the outputs of buffers behind it (``eco_tap``). Three
bits moved to buffer outputs (``command[52]``, ``[56]`` and ``[59]``), and
the worst setup slack in the flow's timer went back to 23.1 ps. The timing
models of eco1-1 had a minimum period of 689.1 ps against 677.5 ps on 1.0;
those of eco1-2 differ from 1.0 by at most 0.25 ps in any entry.

The stage (``make eco-route``) runs an incremental global route around the
edit, removes the wires of the 21 touched nets and nothing else, and runs
detailed routing: 1 violation after the first pass and none after the
second. The router took about a second and the whole stage about 10 seconds
on 8 threads. The touched nets are the eight new ones, the
ten command bits that the gates read, the decode NOR2's net that lost the
buffer, and the tie nets of groups 14 and 21. No cell was added, removed,
resized or moved, and the 1.0 fill stays.

eco1-sign, the whole run ``signoff run signoff/ccp_eco1.toml -j 4 --record``
on eco1-2, took 40 minutes and wrote the ECO's figures into
``runs/signoff.csv``. Every check passed but frozen::

    FAIL  frozen       9 of 20 items passed, 194 s
            fail layer/M1: 20 changes: _003975_ (VIA12 new at 173.637 51.921), ...
            fail layer/M6: 7 changes: _003978_ (VIA56 new at 167.388 55.568), ...
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL ccp-eco1 (not signed off): 29 passed; failed: frozen; ...

The configuration had listed the layers that the ECO rewires, M1 to M7 and
V1 to V6, and sign-off holds the layers that ``layers`` names unchanged. The
list now names those that must stay, M7 to M9 and V6 to V8, and the reason
says which ones were rewired. eco1-frozen, ``make eco-frozen`` on the same
layout, then gave ``PASS  frozen  13 of 13 items passed``: ports, pins, pin
order, outline, clock tree, placement and base layers kept, and no change on
M7, M8, M9, V6, V7 or V8. The wires changed on M1 to M6 and V1 to V5 only.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (record-3)
     - 1.1 (eco1-sign)
   * - setup slack, func SS (sign-off)
     - +21.15 ps
     - +20.19 ps
   * - hold slack, func FF (sign-off)
     - +11.78 ps
     - +11.78 ps
   * - new paths into RESERVED_CMD (flow's timer)
     - --
     - setup +126.5 ps, hold +101.5 ps
   * - clock insertion and skew, all clk sinks
     - 327.5 ps, 54.2 ps
     - 327.5 ps, 54.2 ps
   * - clock wire by layer
     - table of 1.0
     - equal, line for line
   * - static drop VDD
     - 2.34%
     - 2.34%
   * - power, workload at TT
     - 161.0 mW
     - 161.0 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved
     - --
     - 0, 0, 0, 0
   * - nets rerouted
     - --
     - 21
   * - synthesized cells (files.synth)
     - 57,978
     - 58,067 (the patched RTL)

The project's checks of the ECO layout (``make eco-checks``): floorplan and
density, clock report, clock layers, SLVT 23.1%, derates, the route check
(0 violations, setup 23.14 ps, hold 12.05 ps in the flow's timer), the
four-state reset simulation on the ECO netlist (2 of 2) and the scan shift
through all 17 chains of the ECO netlist passed. The model check of the 1.1
views failed exactly as on 1.0 (``FAIL model-check func_ss: 30 of 34 port
groups within 2 ps or 1%``), the open item that ``signoff/pending`` lists.

Equivalence
-----------

Sign-off's equiv proved the routed ECO netlist against the patched RTL
synthesized afresh, and its rtl check against the patched RTL (6 of 6 and 7
of 7 items). The project's own proof of the routed ECO netlist ended without
an answer twice, in under 3 minutes each, once with the 1.0 synthesis
stages as hints and once with those of the patched synthesis. Both times
14,618 registers found no partner. It is the same limit as on 1.0, where the
tree's copied clock gates leave the routed proof open. ``make eco-equiv``
therefore applies the same edit script to the placed 1.0 netlist and proves
that against the patched RTL, with the hints of the patched synthesis::

    equiv: 3_place_eco.v is equivalent to the RTL

The same netlist against the 1.0 RTL fails at the changed bit
(``reg_rdata[17]``, the RESERVED_CMD bit of the STATUS read), which shows
that the proof sees the change::

    equiv: 3_place_eco.v differs from the RTL

Not checked
-----------

* The project's own proof covers the edit on the placed netlist, not the
  routed ECO netlist itself. Sign-off's equiv and rtl checks prove that one.
* The router's metric file of the ECO is read by ``scripts/check_route.tcl``.
  The writer in ``flow/eco1_final.tcl`` stops on a report it cannot read, but
  no bad report was fed to it.
