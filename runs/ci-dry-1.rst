ci-dry-1: the CI run from a clean checkout
==========================================

``bash .ci/run`` ran on a fresh clone of commit 21b1d95 with an empty HOME
and a build folder of its own, on 8 threads while other runs shared the
machine. It is the first run of the whole flow on the committed RTL with the
sequencer's CTU_END slots.

Function, as sign-off judges it: lock, design and bench pass (15 of 15
items), and mutants pass their bars (534 s) with six survivors that still
need better tests::

    survivor 7:  rtl/ccp_ipf.sv:132 u_ipf.out_valid stuck at 0 under 'advance'
    survivor 10: rtl/ccp_clock_gate.sv:9 test_enable inverted at SE of a left-column store gate
    survivor 22: rtl/ccp_seq.sv:388 bit 3 of '~fetch_finished' stuck at 1 (CTU_END line wait)
    survivor 30: rtl/ccp_seq.sv:422 bit 0 of 'entry_y[fetch_pointer]' stuck at 1
    survivor 91: rtl/ccp_seq.sv:413 u_seq.chroma_owner_wait stuck at 0
    survivor 96: rtl/ccp_seq.sv:374 end_luma_drained set on reset

Layout, from the flow's final report (SS and FF loaded in one session):

==================================== ===================
Figure                               ci-dry-1
==================================== ===================
setup WNS / TNS                      -82.7 ps / -605 ps
failing setup ends                   30
hold WNS                             +8.3 ps
slew faults                          50
global route total congestion        411
router violations                    0
instances without taps and fill      95,647
repair buffers and inverters         23,628 and 13,262
design area, macros in               32,540 um2
utilization of the core              74.2%
==================================== ===================

The floorplan check passed on the placed layout (every region at or under
70%, 17 chains of 1,144 or 1,145 flops and one of 98, 19,119 SE pins on the
scan enable tree).

The worst setup path runs from the write-back's merge register
(``u_writeback.merge_fill``) to the ``line_luma1`` macro across the macro
field, through five levels of logic after a clock arrival of 340 ps. This
path and the read data that crosses each macro column are what the plan's
read and write muxes in the channels would shorten; the RTL does not have
them yet.

The closure runs before this one read SS alone on the final layout and
found 0.0 ps (route-5) and -0.3 ps (route-6) with the flow settings of that
time, so the two readings are not comparable until sign-off's own timing
has run on one layout.
