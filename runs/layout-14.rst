layout-14: the release 1.4 layout
=================================

The mended write-back (set-aside bottom-row beats, and beats of a column
after its CTU_END held for that copy) adds 82 flops and about 530 synthesized
cells. It took five flow runs at 8 threads to lay it out at the clock of
release 1.3. Each of the first four stopped on a cause that we read in its
logs and mended in the RTL or the flow before the next.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Try
     - Result
     - Cause
     - Fix in the next try
   * - 1
     - stopped in the tree stage, DPL-0033: ``u_bank_line_cr.u_wide_gate``
       overlaps ``u_bank_ctu_cr.u_wide_gate``
     - the two SRAM gates, FIRM beside their pins since the tree stage
       began, were sized by the repair into each other
     - ``flow/cts_post.tcl`` sets the SRAM gates PLACED before the last
       repair and legalization of the stage
   * - 2
     - setup -147.8 ps at global route, ``rec_chroma_valid`` to
       ``u_writeback.chroma_write``
     - the write pointer's next value passed the port's valid through the
       set-aside muxes (three complex gates behind 45% of input budget)
     - the write pointer is chosen last by the port's valid
   * - 3
     - setup -187.9 ps after the tree stage's repair, ``luma_head_row`` to
       ``luma_head_col`` (-208.9 ps in a timing session on 4_cts.odb);
       the repair then stalled and left -146.9 ps in the fusion unit at
       global route
     - the read pointer took the set-aside state and the pop after the
       start holds, and it selects the head copies
     - the read pointer moves only when the head pops or steps aside with
       nothing aside, which is the same value in one shallow term
   * - 4
     - routed, setup -18.5 ps on 15 ends, ``luma_head_row`` to
       ``luma_stored``
     - the stored count in order took the new set-aside index of the same
       cycle
     - the count uses the registered index, since no more beats are stored
       than have left the head
   * - 5 (layout-14)
     - routed, setup met, 0 router violations
     -
     -

Layout-14 is the flow of commit 4865a61 on the RTL of 526882f (the later
commits to 1962108 change the bench, documents and views). Its log gives:

* synthesis 58,684 cells (release 1.3: 58,153);
* setup -45.9 ps after the tree stage's repair (release 1.3's layout +7.1),
  +3.7 ps after the last repair on the global routes, met after routing;
* global-route overflow 7 tracks over the adjusted capacity (release 1.3:
  48), 0 router violations;
* SRAM lead trim: 13 leads trimmed, setup WNS 6.7 ps and worst hold 11.8 ps
  after it, under the new floors (``FLW-0969``); taps trimmed 43 of the taps
  and branches, tap means 333.5 to 342.3 ps;
* scan chains: 17 chains, 18,489 flops, 1,149 or 1,150 flops each and 98 on
  the last.

The whole sign-off of this layout is run record-8.

Before these tries the flow of 561f4bb, which lays out release 1.3's
design, ran to the final database on this machine (run base-1.3, 8
threads). Its SRAM lead trim, without the floors, trimmed 12 leads and left
setup WNS at 11.0 ps; the log gives no hold figure, and its DEF was not
compared with record-7's. A 4-thread build of the release commit gave the
final DEF of layout-14 byte for byte (run threads-4c, ``runs/release-1.4.rst``).
