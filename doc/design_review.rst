Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: ordinary operation (O), limits, errors and mode changes (L), and
budgets (B). A second round of cases (S1 to S3) came from a reading of the
plan and the requirements after the first, and S4 from a testbench run. Rows
P1 to P6 come from the review of the release 1.2 plan, which gates the SRAM
clocks and cuts logic power, and rows R1 to R7 from the review of the release
1.3 plan, which builds the upper levels of the clock tree by script. Rows W1
to W3 are faults of release 1.3 that directed runs showed, and rows W4 to
W11 come from the review of the release 1.4 plan, which sets waiting
bottom-row beats aside. Row W12 is a fault of release 1.4 that a directed
run showed. Every finding below was worked against the plan,
and the plan now carries the fix. The last column names the testbench run
(``+test=NAME``) or the flow run that covers the case. Where the cover is not
built yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - serious
     - With CTU buffers addressed modulo the CTU, the next CTU's write-back
       (or a 128x128 CU's own) replaces column 127 of the CTU to the left
       before the left-edge blocks read it, and a CTU's bottom-row copy
       replaces the row that the blocks below still need.
     - Left-column store in flip-flops, two sets by CTU parity. Line buffers
       are filled only by CTU_END. The arithmetic reads no above-left
       sample, so no corner is kept.
     - ``ctu_edges``, ``early``
   * - O2
     - serious
     - With one start per block, block n+1 waits for block n's Cr
       reconstruction, and a 32x32 pair takes 542 cycles.
     - One start per component. The Cb parameters of n+1 are derived during
       n's Cr pass.
     - ``workload`` (pair32_cycles, and the first beat of each CTU against
       the CTU_END before it)
   * - O3
     - serious
     - The last beat of a block and the next start in consecutive cycles: the
       start's reads outrank the pending read-modify-write and return the
       stale word. Two half-word beats to one word in consecutive cycles
       lose the first.
     - A start's first read waits until every beat accepted before it is in
       its bank. Beats to one word are merged or serialized.
     - ``writeback``
   * - O4
     - moderate
     - The kit's SRAM simulation model ORs each write into the word.
     - The project's replace-on-write model is named as the macro model.
     - ``workload`` and ``writeback`` (a word written twice)
   * - O5
     - moderate
     - The latency table counted 3 cycles for a neighbor fetch of up to four
       words from one bank.
     - Fetch counted as 6 (total 31 of 34). The latency run reports the first
       and the last beat of row 0.
     - ``latency`` (latency_cycles)
   * - L1
     - serious
     - Every chroma beat is half a word. Written blind it erases the other
       half, and serialized read-modify-writes need 768 cycles a pair.
     - Merge register with a valid bit per sample, forwarded to nothing and
       written before any later read of the word.
     - ``writeback``, ``workload``
   * - L2
     - serious
     - A queued start's neighbors are overwritten by the next block's luma
       before its fetch runs.
     - Beats accepted after a start are held by a region compare while the
       start still needs the word.
     - ``early``
   * - L3
     - serious
     - A reset of one side of the toggle crossing after an even number of
       writes leaves the core on a stale configuration.
     - The receiving half is reset by the sending side's synchronized reset.
     - ``reset_core``, ``reset_reg``
   * - L4
     - moderate
     - scan_en held in both modes leaves the scan enable tree untimed, and
       scan_out had no output delay in func.
     - scan_en held only in func, scan ports constrained in both modes.
     - ``make early`` in both modes
   * - L5
     - moderate
     - A reset while the stage clock gates are closed never reaches the gated
       registers.
     - The enable of every clock gate with a reset register behind it, or
       with such a gate below it, is ORed with the domain's reset (P5 gives
       the gates that leave it out).
     - ``reset_core`` (third reset), ``make reset-sim``
   * - B1
     - serious
     - The east region cannot hold the datapath with a channel per macro
       pin edge.
     - 256x32 macros stacked two high, pin edges paired across four shared
       channels, the region table with measured areas, each region at or
       under 70%.
     - ``make check-floorplan``: met on the placed and the routed layout of
       release-1.0 (67.5% at most, in a channel)
   * - B2
     - serious
     - The 564 ps stage budget left out skew and clock derate.
     - Stage budget of about 470 ps derated (425 ps of logic).
     - trial synthesis and placed timing (runs place-6, place-7)
   * - B3
     - moderate
     - Hold at 1,800 SRAM inputs costs thousands of buffers if the SRAM clock
       pins are balanced or late.
     - SRAM clock pins 30 to 40 ps ahead of their registers.
     - ``make clock-report``; met, 20 of 20 pins 31.7 to 38.6 ps ahead
       (run release-1.0)
   * - B4
     - moderate
     - Over the macros only M6 runs east-west, and 800 read bits a tier
       leave too few tracks.
     - Read muxes in the channels, so one lane bus and one neighbor bus cross
       the macros.
     - global route; the muxes stand in the channels, and the nets across
       the middle macro columns fell by a third to a half (run route-11);
       open, 31 tracks over the adjusted capacity with free tracks on every
       edge (run release-1.0)
   * - B5
     - moderate
     - IR drop fed at single points reaches 2.9 to 4.5%.
     - Bumps at a 50 um pitch per rail, each fed over its 16 um pad.
     - sign-off ir; met, 2.34% on VDD and 1.73% on VSS with the grid of four
       levels (run release-1.0)
   * - S1
     - serious
     - A 128x128 CU must be written back whole before its start, so its own
       column 127 replaces the previous CTU's column in a single-set store,
       and a 64x64 top-right CU does the same to the bottom-left CU's left
       neighbors.
     - Two store sets by CTU parity (as in O1). Beats that would overwrite
       a set that an accepted start still reads are held.
     - ``ctu_edges``
   * - S2
     - serious
     - No command marks the end of a CTU, so nothing triggers the copy to the
       line buffers, and the next CTU's row 127 replaces the bottom row first.
     - CTU_END command. The copy runs once the earlier starts that read the
       same line-buffer words have fetched them, and a later CTU's beats to
       the bottom rows are held until it is done.
     - ``early``
   * - S3
     - moderate
     - A reset pulse shorter than a reg_clk period resets only the clk half
       of a crossing.
     - Minimum low time of four reg_clk periods (40 ns) with both clocks
       running, in the interface document.
     - ``reset_core``, ``reset_reg`` (pulses of 45 ns)
   * - S4
     - serious
     - Found by the ``early`` run: a start of CTU k+1 waits for a held
       bottom-row beat of its own CTU, the beat waits for the copy of CTU k,
       and that CTU_END waited in command order behind the start. The block
       stopped.
     - CTU_END waits in slots of its own and overtakes starts that do not
       read its line-buffer words. With four starts queued behind a held
       beat the queue is full and CTU_END cannot be accepted, so the
       interface document keeps a decoder rule for that case.
     - ``early``; ``ctu_end`` for the fourth start behind held beats of both
       ports
   * - P1
     - serious
     - Each SRAM clock pin hangs from a tap buffer over a feed net and a
       BUFx12f. With a gate ahead of the BUFx12f, the feed net's only load is
       the gate's clock pin, so neither the router's trunk rule nor the clock
       layer check treats it as trunk. Up to 100 um of clock above the last
       buffer level could then run on M3 or M4 with the check passing.
     - A clock gate whose output drives clock buffers alone counts as trunk,
       in the router's per-net layer rule and in the check, so the net into
       it runs on M6 and M7.
     - ``make check-clock-layers``; passes on the layout of release 1.2
       (2,826 clock nets, 219 trunk nets, run power-11). On the routed DEF
       with ``u_bank_ctu_cb.u_ram_wide_sram_clock_feed`` moved from M6 and
       M7 to M4 it fails with 3 trunk pieces off M6 and M7 (39.55, 19.07 and
       2.50 um), where the check as it stood before passes the same DEF with
       128 trunk nets against 148 (power-2)
   * - P2
     - serious
     - One gate per bank cannot serve both macros of a chroma bank, which
       face channels 25 um or more apart. An ICGx1 into two BUFx12f and the
       wire (9 to 10 fF) gives 110 to 130 ps of transition against 60 ps, and
       the extra 25 to 37 um of wire (15 to 22 ps) is wider than the 10 ps
       window of the SRAM lead. A gate in the RTL would also leave the flow's
       step that takes the macro pins off the net before the tree with no
       pin to take.
     - One gate per macro (20), moved beside its pin and driving it through
       a BUFx12f. The step before the tree takes the gates off the net, the
       tree hangs each gate on a tap tuned for a 35 ps lead, and a threshold
       voltage trim sets the lead again on the routed layout.
     - ``make clock-report``: 20 of 20 leads in 30 to 40 ps on power-11;
       transition by sign-off electrical (record-4)
   * - P3
     - serious
     - A mutant that only keeps a clock running can survive, and the locked
       bench cannot take a better test. A check on the routed netlist
       cannot catch a mutant of the RTL. An undecided proof counts as a
       survivor against the control-logic bar (the bar is 14 of 20, and 1.1
       caught 18).
     - Each new gate's registers are designed so that extra loads are
       unused, survivors are written down with their reason, and the project's
       clock-activity check covers every new gate on the netlist.
     - Sign-off mutants on the 1.2 RTL at their bars (30 of 30, 18 of 20, as
       in 1.1). Survivor 98 is ``lane_read[b] | nb_req[b]`` stuck at 1 in
       ``bank_enable`` of ``ccp_seq``, which now also keeps the macro's gate
       open in every cycle and changes no output, since a read with
       ``ce_in`` high and ``we_in`` low changes nothing. Survivor 99 is the
       lost reset of ``cfg_send_toggle``, as in 1.1. ``make
       clock-activity`` fails with an enable tied on (SRAM gate 5,670 extra
       openings, set gate 8,486)
   * - P4
     - moderate
     - Latency is 34 of 34 cycles for 4-wide blocks, so a registered copy of
       the bank access as the gate's enable adds a cycle (35) and breaks the
       two-cycle grant-to-data that the lane FIFO credits and the
       read-modify-write rely on. The write-back's enable path to a line bank
       was once the worst setup path.
     - The enable is the access itself, ``ce_in``, which is combinational
       from the sequencer's registered state, so the gate passes the edge
       that takes it.
     - ``latency`` (34 cycles on the 1.2 RTL); sign-off slack on the enable
       paths at SS (record-4)
   * - P5
     - moderate
     - An activity check on the workload alone, which has no back-pressure,
       misses a gate that opens during stalls. If the SRAM gates opened in
       reset like the others, the reset cycles would count as extra
       openings.
     - The check also runs the back-pressure run. The SRAM gates, set
       gates, read gates and the store's row gates leave the reset out
       (*Meissa-CCP specification*, section Clocks and resets). The margin
       of extra openings is 0 for an SRAM gate and the reset cycles plus 16
       for a gate of registers or of gates.
     - ``make clock-activity``: 32 of 32 gates pass the workload (8,745
       cycles) and ``backpressure`` (22,972 cycles), with 72 reset cycles and
       no extra opening (power-11)
   * - P6
     - minor
     - 129.0 mW is 19.9% under 161.0 mW. Gating the macro clocks alone gives
       roughly 98 mW, mostly through the macro model charging its clock on
       every edge, so the power goal alone does not measure the logic's
       work. After gating, the level over its drop share may move from the
       via stacks to the top-edge rails.
     - Goal of 128.8 mW, and a second goal of logic power at most 34.10 mW
       (10% under 37.90 mW). The README says which part of the saving rests
       on the macro model. The drop split is measured again, and a level
       over its share is fixed where its current flows or its budget row
       gets the new figure with the reason.
     - Sign-off power goals: 93.84 mW meets 128.8 mW; logic power 35.46 mW
       misses 34.10 mW and stands open in ``signoff/pending`` (record-4).
       Drop split on record-4's layout: the via stacks are within their
       share, the rails over it (3.7 and 4.0 mV against 2 mV, at clock
       buffers of the tree), and the specification's budget gives the rails
       the new figure with the reason
   * - R1
     - serious
     - With one tap for each channel, the spine and the strip, a tap must
       reach 90 to 98 um, and an east grid tap 21 to 34 um. The tree builder
       bounds skew only under one root, so the registers spread 34 ps or
       more, and the strip's port registers leave their window.
     - 40 taps of about 30 um reach over the strip, the channel tiers, the
       spine and the east grid. After the leaf level each tap's mean is
       measured and its buffer sized, again on the global routes, and its
       threshold voltage trimmed on the routed layout.
     - Clock report's tap lines and sign-off's port-register check
       (record-5, record-6, tree-8): on the release layout tap means 354.0 to 358.5 ps at SS (4.4 ps), registers 22.9 ps; at FF the taps spread 13.6 ps, over the 10 ps, because two spine taps hang 56 and 65 um from their eighth (listed, ``runs/tree-1.rst``); port registers pass (record-7). Seen to fail on a DEF with one tap cell made BUFx2 (tap means 75.7 ps apart)
   * - R2
     - serious
     - A set or slot gate copy driving 16 lower gates gives about 118 ps of
       transition at SS, so the builder adds an unplanned level under it,
       whose delay is unknown when its early tap is chosen.
     - Copies of six lower gates within 30 um (197 ICGx4), on branches of
       their own from the trunk net of their nearest tap, or one level up
       where that comes nearer, sized after the leaf level and on the global
       routes and trimmed on the routed layout.
     - Clock report's branch lines at SS and FF and sign-off's electrical
       check (record-5, tree-8): on the release layout 50 of 50 branches within 5 ps at SS (-3.6 to +4.3 ps; ``clk_early_24`` was -6.6 ps on record-6); 44 of 50 at FF, 5.6 to 7.7 ps off, listed; sign-off electrical and clock slew pass (record-7)
   * - R3
     - moderate
     - Registers within 20 to 30 ps and leads of 30 to 40 ps do not add up
       to the 60 ps skew limit.
     - Per-macro budget: the latest register at most 60 ps after the
       macro's pin; the registers evened out to about 25 ps of spread by the
       routed trim.
     - Clock report's macro lines and skew (record-5, tree-8): on the release layout the latest register at most 43.0 ps after its macro's pin, all 20 leads 30.9 to 35.7 ps, skew 44.6 ps over all sinks
   * - R4
     - moderate
     - Trunk branches matched at SS by buffer size come apart at FF, up to
       about 25 ps over three levels, and hold at FF needs many more
       buffers.
     - One cell (BUFx16f SLVT) and one placement rule on every branch of a
       trunk level; only the taps and the cells below them are sized.
     - Clock report at FF and sign-off's hold (record-5, tree-8): on the release layout tap means 13.6 ps apart at FF (a miss, listed) against 4.4 ps at SS; the trunk levels match, but two spine taps hang 56 and 65 um from their eighth and come about 9 ps late at both corners, which their leaf levels make up for at SS only (``runs/tree-1.rst``); sign-off hold met at every corner (record-7), 1,827 hold buffers against 1,921 on release 1.2
   * - R5
     - moderate
     - Each VDD M5 strap lies midway between two VSS straps, so no buffer
       position brings both rails within their 2 mV share.
     - The strongest clock drivers on rails of their own, and the drop
       budget redistributed: the rails get their measured figure and the via
       stacks give up the difference, within 21 mV.
     - Drop split at each rail's worst pin and at every trunk buffer
       (record-6, tree-8): with each side buffer beside its eighth the rails took 11.6 mV (VDD) and 13.0 mV (VSS) (``runs/record-6_drop_*.csv``). Both fixes are made: each side buffer stands four rows from its eighth on rails of its own (tree-8), which took the worst drop from 2.66% to 1.90% and the rails to 7.1 and 8.3 mV at the worst pins (``runs/record-7_drop_*.csv``, 68 trunk and tap buffers), and the budget gives the rails 9 mV, taken from the via stacks (8 to 4 mV), the M5 straps and the mesh, within 21 mV (specification, section Power grid)
   * - R6
     - moderate
     - Leaf trees change with the thread count, and logic power across the
       release 1.2 trials ran over a range wider than what was left to save.
     - The logic power goal must hold on the 8-thread release build and on a
       4-thread build of the same commit; a miss on the latter is listed.
     - Sign-off's power check on both builds (record-7, threads-4b):
       logic power 33.43 mW on the 8-thread release layout and 33.43 mW on the 4-thread build of the same commit (whose final DEF is the same byte for byte), both under 34.10 mW
   * - R7
     - minor
     - Placed before the strip is lifted, the strip's tap would be legalized
       across the line-buffer macro into channel a.
     - The trunk script runs after the lift, and the strip is a tap region.
     - Floorplan check ``strip_clock`` and sign-off's port-register check
       (record-5): ``strip_clock`` passes (625 registers behind 4 strip taps, no clock cell outside, on record-6's and record-7's layouts) and fails on a DEF with the strip's first tap moved into channel a; sign-off's port-register check passes (record-7)
   * - W1
     - serious
     - The owner's bottom-row beat accepted behind a held bottom-row beat of
       the next CTU: the copy of CTU_END k runs without it, the held beat
       then takes the ownership, the owner's beat is held for CTU_END k + 1,
       and a start behind it stops the block.
     - A bottom-row beat that waits for a copy is set aside in its
       skid-buffer entry, and the port's later beats pass it.
     - ``bottom_rows`` (cases behind_luma, behind_chroma)
   * - W2
     - serious
     - A bottom-row beat of column k accepted after CTU_END k is written
       before that copy runs: in a picture one CTU wide the CTU below's rows
       reach the line buffer, and after a late beat the copy's end clears an
       owner that wrote again.
     - Such a beat waits for the copy, told apart from the beats before the
       CTU_END by the beat count taken with it, and its column owns the rows
       again once it is written.
     - ``bottom_rows`` (one_wide, late_luma, late_chroma)
   * - W3
     - moderate
     - The SRAM lead trim on the routed layout keeps only setup and the
       enable slack, and no hold repair follows it.
     - The trim keeps the hold floor and the 8 ps setup floor of the other
       trims.
     - Flow log of the release layout (run layout-14)
   * - W4
     - serious
     - A bottom-row beat of the next CTU held at the head by a start, with
       the owner's beat behind it: the copy passed over the head and the
       beats behind it and missed the owner's beat.
     - The copy passes over a head only while it waits for a copy alone; a
       head that a start holds steps aside once released.
     - ``bottom_rows`` (held_by_start)
   * - W5
     - serious
     - A beat held at the head because 63 beats passed a set-aside beat
       stops the copy that frees the set-aside beat.
     - The copy passes over such a head and the beats behind it.
     - not covered by a run (listed in the bench's notes)
   * - W6
     - serious
     - Decoder orders that no rule excluded stop the block or give the copy
       the wrong beats: a later CTU's bottom-row beat first while no CTU
       owns the rows, a start of CTU k after a waiting beat whose word it
       holds, a start that reads line buffer k between a waiting beat and
       CTU_END k, a start of a later CTU after a waiting beat followed by a
       beat of CTU k to a word that the start holds.
     - Decoder rules in the *Meissa-CCP interface*, section Bottom rows and
       CTU_END.
     - rules of the decoder; a start reading line buffer k in that window
       was seen to stop the block in a bench copy, not kept as a run
   * - W7
     - serious
     - The interface said commands are carried out in acceptance order,
       while CTU_ENDs overtake starts.
     - Interface, section Commands, corrected.
     - ``ctu_end``
   * - W8
     - serious
     - A set-aside beat and the owner's beat to one word break the rule that
       writes to one word take effect in acceptance order.
     - The exception is stated in the ordering rules and the interface.
     - ``bottom_rows`` (same_word_luma, same_word_chroma)
   * - W9
     - minor
     - "CTU_END k while CTU k owns no bottom rows" left open when ownership
       is judged.
     - Stated by the bottom-row beats of CTU k written since the last copy
       of column k.
     - wording only
   * - W10
     - serious
     - A core reset drops a set-aside beat and waiting CTU_ENDs, and the
       recovery rule did not ask for them again.
     - The decoder sends again the bottom-row beats and CTU_END of each CTU
       whose copy it has not seen run.
     - rule of the decoder, not covered by a run
   * - W11
     - minor
     - "One beat every second cycle" while a beat is set aside cannot be
       seen at the ports.
     - Stated as a bound.
     - not covered by a run
   * - W12
     - serious
     - A waiting bottom-row beat of the next CTU that a start holds steps
       aside after CTU_END k, and the copy starts in the next cycle, before
       the owner's beat that was behind it is in its bank.
     - The copy's test that the head waits for a copy alone is cleared in a
       cycle in which the head steps aside.
     - ``bottom_rows`` (released_head, released_head_chroma)
