throughput-1: no lane gap at a CTU boundary
===========================================

The workload run gave 516 cycles a pair against the specification's 512
(run whole-2). Inside a CTU the next pair's first beat came 2 cycles after
the last beat before it, but the first pair of each CTU came 13 to 20 cycles
after the CTU_END of the CTU before. We traced the sequencer around each
CTU_END in the workload run. At the first boundary::

  2420  Cb start of (64, 0) accepted, CTU 1
  2420  to 2534  its fetch waits: one luma beat accepted before it not yet stored
  2530  last lane read of the Cr pass of (32, 32), CTU 0; the beat is written
  2535  fetch of (64, 0) Cb
  2547  CTU_END 0 accepted
  2566  first beat of (64, 0) Cb, 22 cycles after the last beat of (32, 32)

The beat was the last luma beat of (64, 0), row 63 and segment 3 modulo the
CTU. That word lies in the neighbor range of (32, 32), which the sequencer
held until the block's lane pass ended, co-located and neighbor words alike.
The start of (64, 0) must wait for every beat accepted before it, so its
fetch could not run ahead of the lanes. The CTU_END itself delayed nothing
here, and the copy, the drain and the left-column store ran beside the lane
pass.

The fix releases neighbor luma words when the fetch ends, as the
specification's ordering rules already allow, and keeps the co-located words
until the lane pass has read them (``rtl/ccp_seq.sv``). After it the first
beat of (64, 0) comes at 2546, 2 cycles after the last beat of (32, 32), and
CTU_END 0 is accepted at 2547. The workload now checks that the first
beat of each CTU's first pair comes at most 2 cycles after the CTU_END
before it. That check fails on the old sequencer with 20, 13 and 20 cycles.

A probe then showed that no run failed without the neighbor luma hold, or
without either hold on the left-column store. Rows 2 and 3 of the early run
now make each of them fail (``tb/README.rst``, section Checks of the bench).

Figures, from ``make function`` (sign-off's lock, design, bench, coverage and
mutants checks), synthesis (``make synth THREADS=4``) and sign-off's
gate-level check on the synthesized and final netlists
(``signoff run signoff/ccp.toml --only gatesim --out build/signoff/gatesim-2``),
all in ``build/``:

=========================================== =============== ===============
Figure                                      before          after
=========================================== =============== ===============
``pair32_cycles`` (limit 512)               516             512
pair intervals                              512 to 532      512 to 512
first beat of a CTU after its CTU_END       13 to 20        0
``latency_cycles`` (limit 34)               34              34
bench runs passing                          12 of 12        12 of 12
coverage, lines and branches                100%, 100%      100%, 100%
mutants, all and control                    30/30, 18/20    30/30, 18/20
gate-level runs, both netlists              24 of 24        24 of 24
synthesized cells                           58,354          58,616
synthesized area (um2)                      27,237.8        27,247.2
=========================================== =============== ===============

The before column is whole-2 and the synthesis of route-10. ``make function``
ran once after the fix and once more on the final bench with rows 2 and 3
of the early run; both gave these figures, and the lines below are from the
second. The two mutant survivors are the same ones as before
(``tb/README.rst``)::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_pair32_cycles=512 bench_latency_cycles=34
  PASS  gatesim      24 of 24 items passed

The new RTL was then laid out with the committed flow (``make final
THREADS=4``, build folder ``build/ccp``). The equivalence proof of the placed
netlist against the RTL (``make equiv``) passed, and the route check passed::

  equiv: 3_place.v is equivalent to the RTL
  router violations 0, setup WNS 6.71535 ps, hold WNS 10.0332 ps
  ROUTE CHECK PASSED

Synthesis estimates the clock missed by 8 ps before layout (9 ps before the
change), on a path from the core reset synchronizer to ``rec_luma_ready``.
After routing the flow's own report meets setup by 6.7 ps and hold by
10.0 ps (route-10: 2.2 and 10.1 ps). The design area is 32,474 um2 and
95,378 instances without taps and fill (route-9: 32,593 um2 and 95,656).

Sign-off's slack check on this layout (``signoff run signoff/ccp.toml
--only slack -j 4 --out build/signoff/slack-1``, 17 minutes) met setup and
hold in both modes at every corner. Its one failure is the pending row for
slack, under which nothing fails now. Paths through the SRAMs rest on their
typical-only timing views and are estimates::

  FAIL  slack        36 of 37 items passed, 993 s
          fail pending/*: nothing fails under the pending row ccp:slack: remove the row
  figures: period_ns=0.6896 setup_slack_ns=0.003197 hold_slack_ns=0.009786

Not run on this layout: the rest of sign-off (IR drop, DRC, LVS, power,
electrical and clocks among them), the project's clock, floorplan and scan
checks, and the picture. Those figures are therefore not known for it.

A start accepted after CTU_END k still waits for the copy of CTU k, even when
it reads none of the words that the copy writes. A decoder that sends the
next CTU's first start only after the CTU_END will therefore see a gap of
about the drain, the copy (19 to 27 cycles from its start to its end in this
run) and a parameter pass at that boundary. The workload's decoder sends it
earlier, so this run does not show that case.
