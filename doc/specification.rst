Meissa-CCP specification
========================

Meissa-CCP is the chroma predictor of an AVS3 8K decoder. For every chroma
block coded with two-step cross-component prediction (TSCPM) it fits a linear
model to four neighboring luma/chroma pairs, applies the model to the
co-located reconstructed luma at luma resolution, downsamples the result to
chroma resolution, blends it with the decoder's conventional chroma prediction
under position-dependent weights and smooths the edge rows and columns with the
intra prediction filter (IPF). It supports Main 10 (10-bit samples) in 4:2:0,
128x128 CTUs and pictures up to 8,192 luma samples wide.

The block is one flat level, ``ccp``, on ASAP7 at 1.45 GHz (689.6 ps), with
about 80,000 standard cells and 20 SRAM macros. The ports, registers and the
handshake of every interface are tabled in the interface document
(*Meissa-CCP interface*); this document gives the function, the arithmetic and
the implementation.

The arithmetic follows the structure of the TSCPM and IPF tools of
*Information technology, Intelligent media coding, Part 2: Video* (AVS3),
clauses "Two-step cross-component prediction" and "Intra prediction filter".
Three points are this block's own and are stated as such below: the neighbor
luma is taken from the adjacent luma row and column only, the reciprocal table
has 16 entries of 9 bits, and the fusion and IPF weights are the ones given
here. The results are therefore not claimed bit-exact to the standard's
reference decoder, and no conformance stream has been run. The reference model
(``model/ccp_model.sv``) is bit-exact to this document and is the testbench's
scoreboard.

This edition describes release 1.5. The change of release 1.1 is marked
"Release 1.1" in the section Commands here and in the section Register port
of the interface document. Release 1.2 gated the SRAM clocks and added the
logic's clock gates (section Clock gating and power), release 1.3 built the
upper clock tree by script (section Clock tree), release 1.4 sets aside
bottom-row beats that wait for a copy (section Write-back), and release 1.5
makes the copy wait for the owner's beat behind a head that steps aside.
Earlier releases are rebuilt from their own commits, as the README lists.


Operation
---------

A block is predicted by two start commands, Cb then Cr. Each start names one
component of one chroma block: its size W x H, its position, its TSCPM mode and
which neighbors are available. The decoder sends a start once every sample
that the component reads has been written back through the reconstruction
ports. The block then

1. fetches the neighbor samples and derives slope and offset (the parameter
   pass, about 20 cycles),
2. streams the co-located luma through the linear-model lanes at luma
   resolution, downsamples to chroma, fuses with the conventional prediction
   and filters the edges (the lane pass, W x H / 4 cycles for W of 8 or more),
3. sends the predicted samples on ``pred_*``, 8 per beat.

The parameter pass of the next start runs during the lane pass of the current
one, and the lanes see no gap between passes. A 32x32 Cb and Cr pair occupies
the lanes for 2 x 256 = 512 cycles. An 8K picture (7680 x 4320 luma) holds
8,100 such pairs, so 8K120 needs 972,000 pairs a second, or 498 M cycles at 512
cycles a pair, which is 34% of the clock. The rest covers blocks smaller than
32x32, whose parameter pass of about 20 cycles is longer than their lane pass,
and the gaps of a decoder that cannot issue starts back to back.

A CTU boundary costs no lane cycles either, as long as the next CTU's first
starts are accepted before the CTU_END of the CTU to their left. The work of
that CTU_END (the drain of the beats before it, the copy of the bottom rows
to the line buffers and the wait for earlier top-edge fetches) then runs
beside the lane pass of the new CTU's first block, since starts accepted
before a CTU_END do not wait for its copy. Take the first 32x32 block of
CTU 1 at chroma (64, 0). Its luma beat for row 63, segment 3 (modulo the
CTU) lies in the neighbor range of the last block of CTU 0 at (32, 32), whose
Cr lane pass is still running. That block holds neighbor words only until
its neighbor fetch ends, so the beat is written at once and the Cb start of
(64, 0) fetches during that lane pass. The workload run gives 512 cycles for
every pair, and the first beat of each CTU follows the last beat of the CTU
before it 2 cycles later, as between any two blocks (run throughput-1). A sequencer that held the word to the end of the Cr
pass lost 13 to 20 cycles at each boundary (516 a pair on average, run
whole-2).


Samples, words and buffers
--------------------------

Samples are 10 bits, sample 0 in the low bits of a bus. A buffer word holds 16
samples of one row (160 bits). Every buffer is addressed by position modulo
the CTU, and each bank has one port that either reads or writes in a cycle.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Contents
     - Word (row, segment) to bank and address
   * - ctu_luma 0 to 3
     - current CTU luma, 128 rows x 8 segments
     - bank = 2 x row[0] + segment[0], address = {row[6:1], segment[2:1]}
   * - ctu_cb, ctu_cr
     - current CTU chroma, 64 rows x 4 segments
     - address = {row[5:0], segment[1:0]}
   * - line_luma 0 and 1
     - bottom luma row of the CTU row above, 512 segments
     - bank = segment[0], address = segment[8:1]
   * - line_cb, line_cr
     - bottom chroma rows of the CTU row above, 256 segments
     - address = segment[7:0]

Rows 2y and 2y+1 of one luma segment column therefore lie in two banks, and so
do neighboring segments. Each bank is a 256x128 macro (bits 0 to 127) and a
256x32 macro (bits 128 to 159) that share address, enable and write enable.
Read data appears on the cycle after the read and is registered in that cycle.
The macros have no write mask, so a partial write is a read-modify-write.

The left-column store holds, in flip-flops, the right column of the CTU to the
left: luma column 127 (128 samples) and Cb and Cr column 63 (64 samples each).
It has two sets, selected by the parity of the CTU column that wrote them. The
write-back of CTU k writes set k mod 2, while the blocks of CTU k+1 read set
(k mod 2) for their left neighbors, so a CTU's own right column never replaces
the column its left-edge blocks still need.


Commands
--------

``cmd_data`` carries one command per accepted beat. Bits not listed must be
zero and are ignored.

.. list-table:: Command fields
   :header-rows: 1

   * - Bits
     - START (opcode 01)
     - CTU_END (opcode 10)
   * - 63:62
     - opcode 01
     - opcode 10
   * - 61
     - component: 0 Cb, 1 Cr
     -
   * - 60:59
     - mode: 0 TSCPM, 1 TSCPM_L, 2 TSCPM_T (3 is taken as 0)
     -
   * - 58
     - top neighbors available
     -
   * - 57
     - left neighbors available
     -
   * - 56:54
     - log2(W) - 2, 0 to 4 (5 to 7 are taken as 4)
     - 61:56 CTU column, 0 to 63
   * - 53:51
     - log2(H) - 2, 0 to 4 (5 to 7 are taken as 4)
     -
   * - 50:39
     - x, chroma column of the block in the picture, 0 to 4095
     -
   * - 38:33
     - y, chroma row of the block in its CTU, 0 to 63
     -

Opcode 00 is a no-operation, and opcode 11 is a no-operation that sets the
reserved-command bit of STATUS.

Release 1.1: a START whose mode is 3, or whose width or height code is 5, 6
or 7, also sets the reserved-command bit once it is accepted. The start itself
is carried out as in release 1.0, with mode 3 taken as 0 and the codes as 4,
so its predictions, its latency and the throughput do not change. For example
a START with mode 0 and width code 6 predicts a 64-wide block and sets the
bit, while one with width code 4 predicts the same block and leaves it clear.

The decoder must keep a block inside its CTU (x mod 64 + W <= 64,
y + H <= 64), x a multiple of 8 for W of 8 or more and of 4 for W = 4, and y a
multiple of 4. A start whose block reaches past the picture width register
(2x + 2W above the width) sets the width-error bit of STATUS and is predicted
as usual.

CTU_END k is sent after the last start and the last reconstruction beat of CTU
column k. It copies luma row 127 and Cb and Cr row 63 of the CTU buffers into
the line buffers at the CTU's columns once every beat accepted before it is in
its bank. While CTU k owns the bottom rows, a reconstruction beat of another
CTU to luma row 127 or chroma row 63 waits until the copy is done (see
ordering), and so does such a beat of CTU k accepted after the CTU_END. A
waiting beat does not delay the copy, and the beats behind it on its port
pass it (section Write-back).

CTU_END does not wait in command order. Of the starts accepted before it, the
copy waits only for those that read their top neighbors from the line buffers
at column k (y = 0, x >> 6 = k and top neighbors available) to end their
neighbor fetch, and it does not begin while the neighbor unit is fetching for
a start at the top edge of any CTU (y = 0). Starts accepted after CTU_END k
fetch their neighbors once the copy is done. A start accepted after a waiting
bottom-row beat waits for that beat, so the copy goes ahead of it. Two
CTU_ENDs can wait at a time, and they are carried out in the order received.

The command queue holds four starts, and ``cmd_ready`` stays low while it is
full. The decoder must therefore send CTU_END k before a fourth start that
follows a waiting bottom-row beat of another CTU, or the block stops. It must
never make a CTU_END wait for the acceptance of a beat of a later CTU.


Registers
---------

The register port runs on ``reg_clk``. The registers are listed in the
interface document. CONTROL holds the fusion enable (bit 0) and the IPF enable
(bit 1), and PIC_WIDTH the picture width in luma samples. Both reach the core
through the configuration crossing, and a write is acknowledged only once the
core holds the new value. Every start latches the core's copy when it is
accepted, so a block in flight keeps its configuration. STATUS comes back
from the core through the status crossing and lags it by a few cycles.


Prediction arithmetic
---------------------

In this section x and y are the block's chroma position, W and H its chroma
size, and i and j a sample's chroma column and row inside the block. The luma
block is 2W x 2H at luma position (2x, 2y). Integer division never occurs.
``>>`` on a signed value is an arithmetic shift (floor), and clip(v) limits v
to 0..1023.

Neighbor samples
~~~~~~~~~~~~~~~~

The top luma row Lt is the luma row directly above the luma block (row 2y - 1),
and the left luma column Ll is the luma column directly left of it (column
2x - 1). The top chroma row Ct and the left chroma column Cl of the started
component are the chroma row above and the column to the left. At the CTU's
top edge (y = 0) Lt and Ct come from the line buffers, and at its left edge
(x mod 64 = 0) Ll and Cl come from the left-column store.

A top pair at chroma offset p and a left pair at chroma offset q are::

    Y_top(p)  = (Lt[2x + 2p] + Lt[2x + 2p + 1] + 1) >> 1,    C_top(p)  = Ct[x + p]
    Y_left(q) = (Ll[2y + 2q] + Ll[2y + 2q + 1] + 1) >> 1,    C_left(q) = Cl[y + q]

The standard downsamples a neighbor from two luma rows except at the CTU's top
edge, where it allows the one row that the line buffer holds. We take the
adjacent row and column everywhere, so every fetch reads one luma row and one
luma column and the left-column store needs only column 127.

Selection of four pairs
~~~~~~~~~~~~~~~~~~~~~~~

With T = top available and L = left available:

.. list-table::
   :header-rows: 1

   * - Mode
     - Available
     - Pairs 0 to 3
   * - TSCPM
     - T and L
     - top W/4, top 3W/4, left H/4, left 3H/4
   * - TSCPM
     - T only
     - top s(0..3, W)
   * - TSCPM
     - L only
     - left s(0..3, H)
   * - TSCPM_T
     - T
     - top s(0..3, W)
   * - TSCPM_L
     - L
     - left s(0..3, H)
   * - any other case
     -
     - none: slope 0, offset 512

where s(n, N) = ((2n + 1) x N) >> 3, so a 4-wide block takes offsets 0, 1, 2
and 3 and an 8-wide block 1, 3, 5 and 7.

Slope and offset
~~~~~~~~~~~~~~~~

The four pairs (Y, C) pass a sorting network on Y of five compare-exchange
steps, (0,2), (1,3), (0,1), (2,3), (1,2), each exchanging when the first Y is
strictly greater, which gives s0 to s3. Then::

    x_min = (s0.Y + s1.Y + 1) >> 1        y_min = (s0.C + s1.C + 1) >> 1
    x_max = (s2.Y + s3.Y + 1) >> 1        y_max = (s2.C + s3.C + 1) >> 1
    diff  = x_max - x_min                 (0..1023)
    dy    = y_max - y_min                 (-1023..1023)

If diff is 0, slope a = 0 and offset b = y_min, and the shift plays no
part. Otherwise::

    n = floor(log2(diff))                 (0..9)
    m = ((diff << 4) >> n) & 15
    a = dy x RECIP[m]                     (19 bits, signed)
    k = n + 8                             (8..17)
    b = y_min - ((a x x_min) >> k)        (22 bits, signed)

RECIP[m] is round(4096 / (16 + m)):

.. list-table:: Reciprocal table
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - RECIP
     - 256
     - 241
     - 228
     - 216
     - 205
     - 195
     - 186
     - 178
     - 171
     - 164
     - 158
     - 152
     - 146
     - 141
     - 137
     - 132

a / 2^k approximates dy / diff to within about 6%, the mantissa of diff being
cut to four bits. For example pairs with x_min = 100, x_max = 300, y_min = 400
and y_max = 500 give diff = 200, n = 7, m = 9, a = 100 x 164 = 16,400, k = 15,
b = 400 - (1,640,000 >> 15) = 400 - 50 = 350, and a luma sample of 200 then
predicts (16,400 x 200 >> 15) + 350 = 100 + 350 = 450.

Linear model
~~~~~~~~~~~~

Every co-located luma sample Y of the luma block gives::

    P_L = clip(((a x Y) >> k) + b)

Downsampling
~~~~~~~~~~~~

The chroma-resolution value of sample (i, j) is::

    P(i, j) = (P_L[2i-1, 2j] + 2 P_L[2i, 2j] + P_L[2i+1, 2j]
             + P_L[2i-1, 2j+1] + 2 P_L[2i, 2j+1] + P_L[2i+1, 2j+1] + 4) >> 3     for i > 0
    P(0, j) = (P_L[0, 2j] + P_L[0, 2j+1] + 1) >> 1

where P_L[u, v] is at luma column u and row v of the luma block.

Fusion
~~~~~~

With the conventional prediction Cv(i, j) and the fusion enable set::

    F(i, j) = (w x P(i, j) + (8 - w) x Cv(i, j) + 4) >> 3

d is min(i, j) in TSCPM, i in TSCPM_L and j in TSCPM_T, and w is 2 for d = 0,
3 for d = 1, 4 for d of 2 or 3, 5 for d of 4 to 7 and 6 beyond. The weight of
the linear model grows away from the edges that the conventional predictor
reads. With the fusion enable clear, F = P, and the conventional beats are
still taken.

Intra prediction filter
~~~~~~~~~~~~~~~~~~~~~~~

With the IPF enable set::

    wt  = 16 for j = 0, 8 for j = 1, else 0     (0 if top neighbors are not available)
    wl  = 16 for i = 0, 8 for i = 1, else 0     (0 if left neighbors are not available)
    out = (F x (64 - wt - wl) + Ct[x + i] x wt + Cl[y + j] x wl + 32) >> 6

With the IPF enable clear, out = F. The result never leaves 0..1023, since the
weights add up to 64.

Output order
~~~~~~~~~~~~

Predictions leave in raster order, 8 samples a beat. For W of 8 or more, beat
n of row j holds samples i = 8n to 8n + 7. For W = 4 a beat holds two rows:
row 2n in sample slots 0 to 3 and row 2n + 1 in slots 4 to 7. ``pred_comp`` is
the component and ``pred_last`` marks the last beat of the block. The k-th
conventional beat accepted after reset is fused with the k-th output beat, and
the conventional beats follow the same order and packing.


Ordering rules
--------------

Every rule below is visible at the ports and is tested by the testbench.

1. A reconstruction beat accepted before a start, or in the same cycle, is
   visible to that start's reads. The start's first read waits until every
   beat accepted before it is in its bank.
2. A beat accepted after a start is not visible to it. While an accepted start
   still needs a word that the beat writes, the beat is held, and the port's
   ready falls once its skid buffer is full. The words that a start needs are
   its co-located luma (released when its lane pass has read them), its
   neighbor luma and chroma and its IPF references (released when its
   neighbor fetch ends), compared in CTU-modulo rows and segments, and the
   left-column store set that it reads.
3. Two writes to one word take effect in acceptance order, except that a
   bottom-row beat set aside for a copy takes effect after the copy.
   Half-word chroma beats and partial beats of one word that arrive back to
   back are merged into one write, and any other partial write is a
   read-modify-write of that word, done before a later beat to the same
   word.
4. A beat of a CTU other than the one that last wrote luma row 127 or chroma
   row 63 waits if it writes either of those rows, until that CTU's CTU_END
   has copied them, and so does a beat of that CTU to those rows accepted
   after its CTU_END. The copy therefore takes exactly the beats of the CTU
   accepted before its CTU_END. CTUs are told apart by their column, so in a
   picture one CTU wide the decoder must send CTU_END before any beat to
   those rows of the next CTU.
5. A start whose co-located luma was never written is a protocol error. The
   block predicts from what the buffer holds at those positions (an earlier
   CTU's samples, or unknown values after power-up), sends exactly the
   block's beats and does not stall.

A rule of the decoder, not the block: it must never make a start or a
CTU_END wait for the acceptance of a reconstruction beat that comes after it
in decoding order, because such a beat can be held until the start has run.


Clocks and resets
-----------------

``clk`` runs the whole datapath, at any period from 689.6 ps to 10 ns in the
functional mode. ``reg_clk`` (100 MHz) runs only the register port,
asynchronous to ``clk``. In shift mode both clocks run at 100 MHz and
``scan_en`` is high.

Each reset is asynchronous at its pin, passes a two-flop synchronizer into its
own clock and is applied synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. rst_n and reg_rst_n must stay low for at least four
reg_clk periods (40 ns) with both clocks running, so that both halves of each
crossing see every reset.

A clock gate's enable is ORed with its domain's synchronized reset when a
register behind it has a reset value, or when the gate clocks other gates
that OR in the reset themselves, so that those registers see the edges that
reset them. The following gates leave the reset out, because in reset they
would pass edges that nothing needs:

* The SRAM macros' gates. A macro holds nothing that reset sets, and the
  bank's access enable is low in reset as well.
* The row gates of the left-column store and the set gates above them. The
  store keeps its contents through a core reset.
* The write-back's two store-read gates. Their registers have no reset
  value.

The section Clock gating and power lists the gates that release 1.2 adds,
with their enables.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - Clears the datapath, the command queue, every buffer pointer, the
       bottom-row owner, the output stage and STATUS. Holds cmd_ready,
       rec_luma_ready, rec_chroma_ready, conv_ready and pred_valid low from
       the third clk edge after the pin falls until after the second or third
       edge after it rises, as the *Meissa-CCP interface* gives for each port
       in its section Resets. Keeps the registers and the core's copy of them.
       The contents of the banks and of the left-column store are kept, but
       beats that were accepted and not yet written into their bank are lost,
       and a start in flight sends no further beats. The decoder writes again
       every sample that its next starts read.
   * - reg_rst_n alone
     - Returns CONTROL and PIC_WIDTH to their defaults, holds reg_ack low, and
       resets the core's copy to the same defaults. A block in flight keeps the
       configuration it latched at its start, and the next start takes the
       defaults.

Two crossings exist. The configuration (CONTROL and PIC_WIDTH, 16 bits) is held
in reg_clk registers, and a send toggle passes a two-flop synchronizer into
clk. The core loads its copy when it sees the toggle change and returns an
acknowledge toggle through another synchronizer, and the register write is
acknowledged when the two toggles agree. STATUS goes the other way by the same
scheme. The receiving half of each crossing (the copy, the synchronizer of the
send toggle and the acknowledge toggle) is reset by the sending side's reset,
synchronized into the receiving clock, so both halves restart matched after a
reset of either side alone. No other signal crosses.


Implementation
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Register port
     - ccp_regs
     - registers, four-phase handshake, both crossings
   * - Block sequencer
     - ccp_seq
     - command queue, parameter and lane pass control, lane read schedule,
       region holds, bank arbitration
   * - Write-back
     - ccp_writeback
     - reconstruction skid buffers, merge register and read-modify-write,
       left-column store, line-buffer copy
   * - Neighbor unit
     - ccp_neighbor
     - neighbor fetch, neighbor luma averaging, selection of four pairs, IPF
       reference fetch
   * - Parameter unit
     - ccp_param
     - sort, averages, reciprocal table, slope and offset
   * - Linear-model array
     - ccp_lane_array, ccp_lane
     - LANES lanes of multiply, shift, offset and clip, with the double-buffered
       slope and offset
   * - Downsampler
     - ccp_downsample
     - 6-tap and 2-tap filters to chroma resolution and beat packing
   * - Fusion unit
     - ccp_fusion
     - conventional beat buffer and weighted blend
   * - Intra prediction filter
     - ccp_ipf
     - reference store and edge filter
   * - Output stage
     - ccp_output
     - pred_* register and skid buffer
   * - Wrappers
     - ccp_sram_bank, ccp_clock_gate, ccp_sync
     - macro pair with a clock gate for each macro, ICG cell, synchronizer

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Every stage is sized to about 470 ps of derated logic and wire at SS (425 ps
before the 1.10 derate), which is the 689.6 ps period less 21 ps of setup
uncertainty, 75 ps of clock to Q, 30 ps of setup, 60 ps of skew and 34 ps that
the clock derates take on the unshared part of the tree. Multipliers are split
over two stages, and the reciprocal table is registered on both sides.

.. list-table:: From an accepted start to the first beat of row 0
   :header-rows: 1

   * - Step
     - Cycles
   * - command register and decode
     - 1
   * - neighbor fetch, up to four words from one bank, registered
     - 6
   * - neighbor averaging and selection
     - 2
   * - sort of four luma values
     - 2
   * - averages and differences
     - 1
   * - reciprocal table
     - 2
   * - slope multiply and normalization
     - 2
   * - offset multiply and subtraction
     - 2
   * - broadcast register at the lanes
     - 1
   * - lane multiply, shift, offset, clip
     - 3
   * - downsampler (second row one cycle later)
     - 3
   * - fusion
     - 3
   * - IPF
     - 2
   * - output register
     - 1
   * - total (34 allowed)
     - 31

The first luma rows are read while the parameters are derived, so that they
reach the lanes with the broadcast register. The left IPF reference column is
fetched one word a cycle after the parameter words and stays ahead of the
rows that need it.

Lane pass
~~~~~~~~~

The sequencer reads one 16-sample luma word a cycle, rows 2j and 2j+1 of one
segment column in turn, segments left to right, so that the downsampler
receives a row pair of one segment in two cycles and produces 8 chroma samples
every second cycle. A 4-wide block reads a half segment for each of four luma
rows and gives one beat of two chroma rows every four cycles. Read data is
registered at the bank, selected and registered again in front of the lanes,
and everything from there to the output register advances on one enable,
which falls when the output skid buffer is full or a beat reaches the fusion
unit without a conventional beat. LANES lanes take a word in 16 / LANES
cycles, and the read schedule waits for them.

Write-back
~~~~~~~~~~

Each reconstruction port has a skid buffer and a merge register of one word
with a valid bit per sample. A beat that continues the word in the merge
register is merged into it. When the next beat is for another word the merge
register is written: directly if every sample is valid, else by reading the
word, merging and writing it. A partial word with no beat waiting is kept for
up to three cycles before its read-modify-write, so that half-word beats that
come every second cycle still merge. Bank priority is lane read,
then neighbor read, then write-back, so write-back is slowed only in the
cycles in which its bank is read.

A bottom-row beat that waits for a copy, and for nothing else, is set aside:
it keeps its skid-buffer entry, and the port's later beats pass it through
the other entry, at most one every second cycle. It leaves, ahead of the
beat at the head, once its copy is done. Without this the owner's own
bottom-row beats could be stuck behind the next CTU's, and the copy that
frees the next CTU's beat needs them. One beat
a port can be set aside. A second such beat waits at the head and holds the
port, and so does the 64th beat behind a set-aside one, because the beat
counts that order starts and copies are 8 bits wide and may not drift
further apart. Beats are stored in acceptance order apart from the set-aside
one, so the stored count that starts wait for stops at its index until it is
in its bank, and a start accepted after it waits for it. For a copy, the
beats before its CTU_END count as stored when the only ones missing are a
set-aside beat of another column, a bottom-row beat of another column that
waits at the head of its port for a copy alone, or a head held because 63
beats have passed a set-aside one, each with the beats behind it. This test
is registered from the head and dropped in a cycle in which the head steps
aside, so the beat that was behind that head is stored before the copy
starts. The decoder rules that keep these cases apart from the copy's own beats are
given in the *Meissa-CCP interface*, section Bottom rows and CTU_END.

Power grid
~~~~~~~~~~

The grid has four levels, and every level covers the whole die, so that
the channels between the SRAM columns and the spine are fed like the open
logic. The M1 and M2 rails on the rows join vertical M5 straps by a via stack
at every crossing. The M5 straps (0.12 um, one VDD and one VSS every 5.4 um)
join horizontal M8 straps by stacks of at most four cuts a level. The M8
straps join the vertical M9 straps by full via arrays at every crossing. M8
and M9 carry only power: their straps are 1.6 um wide, 1.1 um apart and one
pair every 5.4 um, and M9 holds the block pins. Over each SRAM, the core's M5
straps stop 2 um beside the macro and 1 um above and below it, and the
macro's own M5 straps (one pair every 4.32 um, which leaves a 256x32 SRAM
one VDD and two VSS straps) cross its M4 supply pins with a via at every
crossing and reach the M8 straps above it by the same stacks.

No stack runs from the rails straight to M9. Such a stack puts pads of both
nets on M8 along every row, and a horizontal M8 strap can then only be laid
where there are no rows. Without M8 straps the bump current reaches the
straps that lie between the bumps only through the rails.

The SoC feeds each rail from flip-chip bumps 50 um apart, VSS offset by half
a pitch in both directions from VDD, and each bump feeds the M9 straps of its
net under its 16 um pad. The limit of 3% counts from the bump sites, so the
SoC's own drop up to the bumps comes on top of it. At the typical corner the
limit is 21 mV a rail. On run pdn-1 the workload draws about 226 mA a rail
(158 mW), which is about 15 mA for each of the 15 bumps of a rail. The SRAMs
draw 176 mA of it, because sign-off adds the specification's 3.0 and 1.2 mW
to the 4.05 mW that each macro's Liberty gives: about 10 mA for a 256x128 and
7.5 mA for a 256x32. The logic draws about 1.8 uA per square micron of rows.
The levels share the 21 mV as follows. Up to release 1.2 the budget was the
first column below, sized by the loads of release 1.0; from release 1.3 it is
the second, for the reason given after the table.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - Level
     - Load that sizes it
     - Budget to 1.2 (mV)
     - Budget from 1.3 (mV)
     - Release 1.0, VDD / VSS (mV)
     - Release 1.2, VDD / VSS (mV)
     - Release 1.3, VDD / VSS (mV)
   * - Bump and M8/M9 mesh
     - 15 mA spread from a 16 um pad over a 50 um square, 1.35 ohm a square
       each way; from 1.3, the most measured on any release (3.4 mV on 1.0)
       and a margin
     - 6
     - 5
     - 3.4 / 1.5
     - 2.3 / 1.1
     - 0.1 / 0.9
   * - Via stacks
     - 7.5 mA of a 256x32 SRAM through the seven M5-to-M8 stacks of its one
       VDD strap (7 ohm each), 50 uA per stack in the logic; from 1.3, the
       gated SRAMs and clock drivers of releases 1.2 and 1.3 (at most 3.7 mV)
     - 8
     - 4
     - 9.8 / 7.6
     - 3.1 / 1.3
     - 2.4 / 2.2
   * - M5 straps
     - about 1 mA from each stack into an SRAM's strap of 3.9 ohm per um;
       from 1.3, the most measured on any release (1.1 mV)
     - 3
     - 1
     - 0.9 / 1.1
     - 0.7 / 0.2
     - 0.2 / 0.6
   * - Rails
     - 1 uA per um of rail between M5 straps 5.4 um apart; from 1.3, one
       BUFx24 of the clock trunk alone on its rail segment, where the straps
       of one net lie up to 7.7 um apart
     - 2
     - 9
     - 0.0 / 0.0
     - 3.7 / 4.0
     - 7.1 / 8.3
   * - SRAM pins
     - 7.5 mA (256x32) or 10 mA (256x128) over the M4 pins and their vias
     - 2
     - 2
     - 2.2 / 0.8
     - 0.0 / 0.0
     - 0.0 / 0.0

The columns of the releases split the drop at the worst supply pin of each
rail. On release 1.0 (run record-3) both pins are on 256x32 SRAMs
(``u_bank_line_luma0`` for VDD, ``u_bank_ctu_cr`` for VSS), so the rails carry
none of it. Each grid edge's drop comes from sign-off's current in that edge,
and the drops are added along the path that the current takes from the bumps,
as in run pdn-1. About 152,000 of the 1,060,000 resistors of each rail have no
current in sign-off's table and count as carrying none, so the split accounts for
16.3 of the 16.4 mV on VDD and 11.0 of the 12.1 mV on VSS. The via stacks
take 9.8 mV on VDD, more than their budget of 8 mV, while both rails stay
within 21 mV.

Release 1.2 draws less, 93.84 mW in the workload at TT (run power-11), or
about 134 mA a rail, because its macros' clocks are gated, and the worst
points moved from SRAM supply pins to clock buffers of the tree, at 9.7 mV on
VDD and 7.8 mV on VSS (record-4). The split there, on the grid netlist of
record-4's layout, accounts for 9.7 of the 9.7 mV on VDD and 6.6 of the
7.8 mV on VSS. The via stacks were within their share; the rails took 3.7
and 4.0 mV against their 2 mV, because a BUFx12f of the tree switches in
every cycle and draws its current from one rail between two M5 straps, which
the budget's 1 uA per um of logic did not foresee.

On release 1.3 the strongest drivers that switch in every cycle are the
BUFx24 eighths of the clock trunk and their side buffers (section Clock
tree). A buffer cannot stand near both rails' straps, since each VDD M5
strap lies midway between two VSS straps (design review R5), so the rails'
2 mV cannot hold at such a buffer. On the first layout of release 1.3
(record-6) each side buffer stood beside its eighth and shared its rail
segment; at two eighths that stand where one net's straps lie 7.1 to 7.7 um
apart, the rails took 11.6 mV on VDD (``clk_trunk_2_6``) and 13.0 mV on VSS
(``clk_trunk_2_5``), of a worst drop of 18.65 mV (2.66%). The release layout
(record-7) stands each side buffer four rows north of its eighth, on rails of
its own (run tree-8): the worst drop is 13.31 mV (1.90%), on VSS at
``clk_tap_2_leaf0`` in the west strip, and 9.76 mV on VDD at
``clk_trunk_2_6``. The last column splits the drop there; it accounts for
9.8 of the 9.8 mV on VDD and 12.0 of the 13.3 mV on VSS.

With the strongest clock drivers on rails of their own, the rails take at
most 8.3 mV at each rail's worst pin and at the 68 buffers of the trunk and
the taps, and the rails' budget from release 1.3 on is 9 mV. The other
levels give up what they no longer need, since the SRAM clocks are gated from
release 1.2 on: the via stacks, at 3.1 to 3.7 mV on releases 1.2 and 1.3,
from 8 to 4 mV; the M5 straps, at most 1.1 mV on any release, from 3 to
1 mV; the mesh, at most 3.4 mV, from 6 to 5 mV. The total stays 21 mV. More
M5 straps, or straps at a regular pitch at the edges of the strip and the
channels, would bring the rails back toward 2 mV, but they change the grid
under every routed level and were not tried. ``runs/record-7_drop_VDD.csv``
and ``runs/record-7_drop_VSS.csv`` give the split at all 68 buffers of the
trunk and the taps (written by ``scripts/drop_levels.py --points`` at the
centres that ``scripts/clock_points.py`` reads from the DEF);
``runs/record-6_drop_VDD.csv`` and ``runs/record-6_drop_VSS.csv`` give it on
the first layout.

Scan
~~~~

Every flip-flop is a scan flip-flop. Synthesis maps the registers to DFFHQN,
and after the floorplan each one is swapped for the SDFH of the same drive and
Vt, with its SE pin on ``scan_en``. The test enable of every clock gate is on
``scan_en`` too, so all registers are clocked while a chain shifts. SDFH has
only an inverted output, so a chain inverts at every stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops
   * - 0 to 15
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``,
       south edge, chain 0 in the west
     - the core's flops and the spare flops in 16 chains of equal length
       (within one flop)
   * - 16
     - ``reg_clk``
     - ``scan_in[16]``, ``scan_out[16]``, south edge, east end
     - the register port's flops

The chains are stitched twice. After global placement they are stitched by
location, so that placement and repair see nets of a realistic length. Once
the clock tree is built they are stitched again, this time in the order of the
tree. A depth-first walk from the clock port takes, at every clock net, the
nearest of its flops and of the branches below it, measured from the flop
taken last. A chain therefore takes all flops of one leaf buffer in a row and
then moves on to a neighboring leaf of the same branch. Between two flops of
one leaf the clock paths share everything down to the leaf buffer, and the
timer credits the derate of that shared part back, so a shift path needs no
hold buffer for clock skew. The walk over the ``clk`` tree is cut into 16
pieces of equal count, and each piece takes the port pair nearest its middle,
west to east.

The first and last flop of each chain are chosen for the ports. Port budgets
count from the mean clock arrival, so at the tree step these flops are taken
from those whose clock lies within 2 ps of that mean at both corners (on wires
estimated from the placement), each the nearest to its port and to the chain
end that it joins. A scan port then sees nearly the same clock as the
reference of its budget (half the clock period in both modes) at the slow and
the fast corner.
On the routed layout of run scan-1 these flops sit within 19 ps of the mean at
SS and 9 ps at FF. What is left is the derate spread between the reference's
late and the port flop's early arrival, about 40 ps at SS, which no choice of
flop removes, and the hold buffers that the same spread asks for at FF.

This choice removes the clock skew behind the one setup miss of run route-10.
There the first flop of chain 0 had its clock 42 ps before the reference at SS
and 49 ps after it at FF, so hold at FF took eight buffers on the port path,
and at SS those buffers were 3.5 ps too slow. The derate spread alone still
asks for six or seven hold buffers on a port path, and on run scan-2
``scan_in[1]`` misses setup at SS by 2.4 ps, so the scan port paths are not
yet closed. Each scan port has a buffer of its own at the pin.

No chain ends on the first stage of a synchronizer, whose output would
otherwise reach ``scan_out`` in the functional mode. Both stitch steps hold
to that rule, and the floorplan check (``make check-floorplan``) checks it
with the chain lengths, the clock of every chain and the ``scan_en``
connection of every SE pin. ``make scan-sim`` shifts a pattern through all 17
chains of the netlist and compares each length with the last stitch report.

In the functional mode ``scan_en`` is held low by case analysis. In the
layout's constraints it is not held but timed against ``clk``, so that repair
also builds the ``scan_en`` tree and fixes hold on the SI pins.

Spare cells
~~~~~~~~~~~

The block carries spare cells for a later metal-only ECO. They are placed in
66 groups of 12 cells, 792 cells in all, which is about 1% of the instances.

.. list-table:: One group of spare cells (RVT)
   :header-rows: 1

   * - Cell
     - Count
   * - TIELOx1
     - 1
   * - INVx2
     - 2
   * - BUFx4
     - 1
   * - NAND2x1
     - 2
   * - NOR2x1
     - 2
   * - AOI22x1
     - 1
   * - OAI22x1
     - 1
   * - XOR2x1
     - 1
   * - SDFHx1
     - 1

The groups are created after global placement on a square grid over the
core. Grid points on a macro, within 2 um of one, or in the west strip of
input registers are left out, so the groups fall into the datapath region in
the east, the channels between the macro columns and the spine between the
tiers. The pitch comes out near 20 um, so a gate is found within about 10 um
of any point in those areas. Detailed placement then makes the groups legal.

Every input of a group is tied low by its own tie cell, and the outputs are
left open. The gates and the tie cell are marked dont_touch, so that repair
neither sizes nor removes them. The flop is left free of dont_touch, because
the tree builder stops on a dont_touch sink. It is clocked by ``clk`` as a sink
of the tree, its D input is tied low, and it sits on a scan chain like any
other flop, so that it is tested and no flop is left outside a chain.

An ECO uses a spare by disconnecting the inputs it needs from the tie net and
connecting them and the output to the logic with new wires, on the routed
database, with incremental global routing and detailed routing of the changed
nets. The base layers stay as they are. A spare flop is taken off its chain by
joining its neighbors on the chain, and its D pin is taken off the tie net.

Release 1.1 made the change of the section Commands by rewiring seven gates
of group 14 and the AOI22 of group 21 on the layout of release 1.0. Those
wires belong to the 1.1 layout alone. Release 1.2 is a new netlist and
layout with the change in its RTL, so it has a full set of spares again:
66 groups of 12, 792 cells, placed by the same rule and all free.

Floorplan
~~~~~~~~~

The die is 233.766 x 195.480 um. The twenty macros stand in two tiers of eight
columns in the west part of the core, with the spine between the tiers, a
west strip for the reconstruction input registers and the east region beside
the field. From west to east the columns hold the line buffers, the CTU
chroma banks and the four CTU luma banks. Macros are placed R0 or MY, so that
the pin edges of neighboring columns face each other across four channels of
12 um, named a to d from west to east, and the back edges abut. A 256x128
macro holds bits 0 to 127 of its bank and the 256x32 macro bits 128 to 159,
and the two halves of a chroma bank face different channels.

.. list-table:: Macro channels (x on the core of run channel-mux)
   :header-rows: 1

   * - Channel
     - x (um)
     - Bank halves whose pins face it
   * - a
     - 26.88 to 38.88
     - line_luma0 and line_luma1, both halves; line_cb and line_cr, bits 128 to 159
   * - b
     - 63.96 to 75.96
     - line_cb, line_cr, ctu_cb and ctu_cr, bits 0 to 127
   * - c
     - 101.04 to 113.04
     - ctu_cb and ctu_cr, bits 128 to 159; ctu_luma0 and ctu_luma1, both halves
   * - d
     - 146.48 to 158.48
     - ctu_luma2 and ctu_luma3, both halves

Read buses
^^^^^^^^^^

Each bank's read data register stands in the channel that its macro faces,
bit by bit. The readers do not reach into the field. Every channel selects
the word or sample of its own banks for each reader, from one-hot selects
that the reader drives from its stage-2 registers, and gives zero when none
of its banks is selected. A reader's bus is then the OR of its channels'
parts. The buses to the lane FIFO and to the line banks pass from channel to
channel toward their reader. The neighbor unit and the write-back stand in
the spine, so their parts come from each channel separately and are ORed at
the reader, which keeps these buses from running past the reader and back.
The stages are combinational, and every read keeps its latency of two cycles
from grant to data.

.. list-table:: Read buses
   :header-rows: 1

   * - Bus
     - Reader
     - Width
     - Channel stages
   * - lane read
     - lane FIFO in the sequencer
     - 160
     - c, then d
   * - neighbor luma sample (two)
     - neighbor unit
     - 10 each
     - a, c and d, ORed at the reader
   * - neighbor chroma word
     - neighbor unit
     - 160
     - b (bits 0 to 127); a and c (bits 128 to 159), ORed at the reader
   * - merge read, luma
     - write-back
     - 160
     - c and d, ORed at the reader
   * - merge read, chroma
     - write-back
     - 160
     - b (bits 0 to 127), c (bits 128 to 159)
   * - line-buffer copy
     - write data of the line banks
     - 160
     - d, then c (bits 128 to 159) and b (bits 0 to 127)

The copy bus replaces four 160-bit copies, one from each source bank to its
line bank. Its select follows the copy item in stage 2, so it carries exactly
the word that the line bank writes in that cycle. The neighbor unit picks
its chroma sample from the chroma word.

The stages are modules of their own (ccp_channel_mux for words,
ccp_channel_pick for samples). Synthesis keeps them as modules and writes a
flat netlist in which their cells carry the instance name, such as
u_lane_mux_c. The placer puts them in the channels unaided, because their
only neighbors are the read registers at the macro pins and the next stage.
Regions that bound them to the channels kept every other cell out of the
channels as well (run channel-mux), so the flow binds no region there.

Measured
^^^^^^^^

Signal nets across the macro columns on the global routes, west to east,
with a mux for each reader (route-11b) and with the channel stages
(route-11):

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - route-11b
     - 843
     - 1481
     - 1299
     - 1091
     - 1362
     - 1071
     - 789
     - 370
   * - route-11
     - 875
     - 761
     - 703
     - 519
     - 800
     - 800
     - 804
     - 518

The buses cut the nets across columns 1 to 5 by a third to a half. Columns
6 and 7, which the lane, merge and copy buses cross between channels c and
d, carry as many as before or more. On release-1.0 the global routes end 31
tracks over the adjusted capacity (16 on route-12, 76 on route-11b), and every
region stays at or under 70% after routing. The layout of release 1.2 ends 93
tracks over, with free tracks on every edge, and its densest region is
channel_north_1 at 67.4% (run power-11).

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge and is distributed by a tree whose upper
levels are the project's own (``flow/clock_trunk.tcl``): a trunk from a root
buffer at the pin to 40 taps spread over the places where cells stand, a
leaf level below each tap, and then the clock gates, whose copies drive
their registers directly. Above the leaf level the tree is routed on M6 and
M7 only, and the leaf nets use any signal layer. A clock gate whose output
drives clock buffers alone, as each SRAM gate does, counts as part of the
trunk, so the net into it is held to M6 and M7 as well. The limits below
hold over every ``clk`` sink, registers and SRAM clock pins alike. Insertion
and skew are taken at SS with the late derate, and the clock transition at
every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion delay
     - 380 ps
   * - skew
     - 60 ps
   * - clock transition
     - 60 ps
   * - SRAM clock pin ahead of the mean of its macro's registers
     - 30 to 40 ps
   * - latest register of a macro after the macro's clock pin
     - 60 ps
   * - tap means (registers behind each tap), highest less lowest
     - 10 ps
   * - mean of the registers behind a set or slot branch, from the other
       registers' mean
     - 5 ps

``make clock-report`` measures these figures on the extracted layout, with a
line for each tap, macro and set or slot branch and the count of clock
buffers. With ``CLOCK_CORNER=fast`` it gives the same at FF, where the tap
and branch lines are held to their limits too and insertion, skew and leads
are only reported.

Taps
^^^^

A tap should reach no further than about 30 um to its farthest sink, and
carry about 80 sinks (register gates, free registers' drivers) at most, so
that no leaf tree is much deeper or longer than another. The taps stand in
the regions of the floorplan, never over a macro, and their count follows
from each region's size and load. A column of taps in a region of width w
and height h needs h / (2 (30 - w/2)) taps, a row the same with the sides
exchanged, and the east region takes a grid of columns 30 um apart.

.. list-table:: Taps by region (release 1.3)
   :header-rows: 1

   * - Region
     - Size (um)
     - Taps
     - Sinks a tap
   * - west strip
     - 8 x 191
     - 4 in a column (191 / 52 = 3.7)
     - 10 to 24
   * - each of the 8 channel tiers
     - 12 x 84
     - 2 in a column (84 / 48 = 1.75)
     - 10 to 50
   * - spine
     - 157 x 22
     - 5 in a row (157 / 37 = 4.2)
     - 19 to 40
   * - east region
     - 65 x 191
     - 3 columns of 5 (191 / 38 = 5.0)
     - 11 to 60

Each tap then moves along its region to the middle of the sinks that it
takes, and a sink goes to the nearest tap of its own region. The loads are
uneven, 10 to 60 sinks a tap, because the sinks are: the strip and the north
ends of the channels are sparse. The strip's tap and buffers stand in the
strip, which ``make check-floorplan`` holds.

Trunk
^^^^^

The 40 taps are split into four by count, and each quarter in two, so every
tap sits three buffers below the trunk's middle behind the same cells. Each
node stands where the way to its farthest child, with what that child has
below it, is shortest, off the macros. The trunk cells are SLVT, which took
25 ps off the insertion against LVT (run tree-4): BUFx16f down to the
quarters and BUFx24 at the eighths, which drive five taps over up to 45 um.
A branch longer than 80 um, the most that one BUFx16f drives within the
clock slew limit, gets repeaters, as many on every branch of its level.
Four rows north of each eighth stands a second BUFx24 on the same net, the
side buffer, which drives the set and slot branches and the SRAM gates' taps
of that region, so that the eighth's own net carries its taps alone. With
those loads on the eighths' nets, their slew reached 76 ps (run tree-7). The
side buffer stands on rails of its own, since beside the eighth the two drew
from one rail segment (section Power grid and drop, run tree-8).

.. list-table:: Levels of the ``clk`` tree at SS (first release 1.3 layout, record-6, extracted)
   :header-rows: 1

   * - Level
     - Cells
     - Longest wire
     - Input to output (ps)
   * - root at the pin and two repeaters
     - 3 BUFx16f SLVT
     - 80 um
     - 11.6 to 94.3
   * - middle of the trunk
     - 1 BUFx16f SLVT
     - 70 um
     - 99.2 to 128.1
   * - quarters, with a repeater each
     - 8 BUFx16f SLVT
     - 80 um
     - 138.0 to 199.5
   * - eighths and side buffers
     - 8 and 8 BUFx24 SLVT
     - 45 um
     - 196.5 to 234.1
   * - taps
     - 40 buffers, sized
     - 40 um
     - 235.2 to 283.1
   * - leaf buffers and set and slot branches
     - 136 and 50, sized
     - 28 um
     - 232.2 to 327.0
   * - register gates and free registers' drivers
     - 1,849 and 156
     - 24 um
     - 310.3 to 365.9

Below each tap, its sinks are split, as the clock gates are, into groups of
at most 20 within 28 um, each driven by a leaf BUFx6f. The free registers
get a driver (BUFx4) for each such group, so that every sink of a leaf is a
cell that drives a compact group of registers and no branch needs padding to
the delay of a gate. The tree builder builds only the ``reg_clk`` tree. With
the tap nets as roots of its own it built 1,049 buffers under the taps, since
it sized its leaves for the registers behind the gates and padded the free
registers (run tree-1).

Set and slot gates
^^^^^^^^^^^^^^^^^^

A set or slot gate clocks gates, so its registers sit one gate deeper. Its
copies drive at most six lower gates within 30 um, which an ICGx4 does within
the slew limit without a buffer below it (213 copies for 768 lower gates).
Groups of up to eight copies within 30 um get a branch of their own, a buffer
on the side buffer of their nearest tap's eighth. Taken from the eighth's
own net, such a branch arrived about 10 ps after the taps' registers (its
buffer, upper and lower gate take about 125 ps against 115 ps below a tap);
the side buffer, with fewer loads than an eighth, makes up part of that, and
each branch buffer is sized for the rest.

Register gates that are not copied keep the size that synthesis gave them,
and an ICGx1 behind ten registers over 20 um gave 121 ps of slew (run
tree-7). Before the tree is evened out, every gate that drives registers,
copies included, takes the smallest of ICGx1 to ICGx5 that keeps the slew at
its registers under 45 ps.

Balance
^^^^^^^

The skew budget is stated per macro: the latest register of a macro may come
at most 60 ps after that macro's clock pin. With the pin 30 to 40 ps ahead of
the registers' mean, the registers may spread about 20 to 25 ps around their
mean, so the tree is evened out level by level:

1. After the tree step, bottom up, the free registers' drivers against the
   median delay of a register gate, each leaf against the delay below its
   tap (80th percentile), each tap to the 60th percentile of the tap means,
   then the set and slot branches to the taps' mean. Each cell takes the
   size, LVT or RVT, or SLVT for BUFx12f and BUFx16f, whose mean comes
   nearest, with the slew at its loads under 50 ps.
2. The SRAM gates are then hung on taps below the side buffers (section
   Clock gating and power); the trunk's own nets offer none.
3. On the global routes the taps and branches are sized again.
4. On the routed layout (``flow/clock_trim.tcl``), by threshold voltage alone
   so that no wire moves: each tap together with its leaf buffers, and each
   set and slot branch with its upper gates, to the median tap; then each
   register gate or free registers' driver whose registers lie more than
   8 ps from the registers' mean, one step towards it; then the SRAM leads;
   then any register still more than 58 ps after the earliest SRAM pin. Hold
   must stay met, setup keep 8 ps or what it had, and the clock slew stay
   under 55 ps at SS.

The last step on the routed layout is needed because the global routes
forecast the long trunk wires and the leaf wires of the western half short:
taps evened out within 8 ps on the global routes came 9 to 17 ps apart once
routed (run tree-5). The threshold voltages of a level therefore differ from
tap to tap. At FF, where cell delays shrink more than wire delays, this
leaves two spine taps late: ``clk_tap_6`` and ``clk_tap_7`` hang 56 and 65 um
from their eighth and receive the clock about 9 ps after the median tap at
both corners, which their short leaf levels make up for at SS but not at FF
(run tree-8). The fix is in the trunk, an eighth nearer the spine taps; it
was not made in release 1.3, and the tap means at FF stay over their limit.

.. list-table:: Clock tree of release 1.3 (``make clock-report``, extracted, release layout of record-7)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion, all 18,329 ``clk`` sinks
     - 364.5 ps
     - 243.7 ps
   * - skew, all ``clk`` sinks
     - 44.6 ps
     - 33.4 ps
   * - registers alone
     - 341.6 to 364.5 ps (22.9 ps)
     - 218.0 to 243.7 ps (25.8 ps)
   * - tap means
     - 354.0 to 358.5 ps (4.4 ps)
     - 225.3 to 238.8 ps (13.6 ps, over the limit)
   * - set and slot branches within 5 ps of the other registers
     - 50 of 50 (-3.6 to +4.3 ps)
     - 44 of 50 (the others 5.6 to 7.7 ps off)
   * - SRAM clock pins
     - 319.9 to 325.1 ps, leads 30.9 to 35.7 ps
     - 210.3 to 220.6 ps
   * - latest register of a macro after its pin
     - 43.0 ps at most
     -
   * - clock buffers (trunk 19, side buffers 8, taps 40, leaves, branches,
       free registers' drivers, SRAM pins and taps, ``reg_clk``)
     - 464
     -

At FF the tap means spread over 13.6 ps, beyond the 10 ps that holds at SS,
because two spine taps receive the clock about 9 ps late at both corners and
their short leaf levels make up for it at SS alone (section Balance above);
without ``clk_tap_6`` the spread at FF is 9.6 ps (run tree-8). Hold at FF is judged
by sign-off on the paths themselves.

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Most of the block's power follows the clock. On the layout of the 1.1
function (run power-1) the workload drew 160.85 mW at TT, of which the macros
took 122.96 mW. That is the specification's fixed 42 mW plus 80.96 mW from
the macros' Liberty models, which charge about 1.35 pJ on each clock edge
whatever ``ce_in`` is. A bank is accessed in a small share of the cycles (table
below), so release 1.2 gates each macro's clock with its bank's access. In
the logic we add gates ahead of gates that are almost never open, gate the
store-read registers that ran on the free clock, and move data cells that
have setup slack to spare from SLVT to a slower threshold voltage.

.. list-table:: Clock gates of release 1.2 that differ from release 1.1
   :header-rows: 1
   :widths: 30 8 30 10 22

   * - Gates
     - Count
     - Enable
     - Reset term
     - Open in the workload
   * - SRAM gates, ``u_wide_gate`` and ``u_narrow_gate`` of each
       ``ccp_sram_bank``
     - 20
     - the bank's ``enable``, which is also ``ce_in``
     - no
     - CTU luma 35.1 to 36.0%, CTU Cb and Cr 15.4%, line banks 0.3 to 0.4%
   * - set gates of the left-column store,
       ``u_writeback.g_luma_set[s].u_set_gate`` and
       ``g_chroma_comp[c].g_chroma_set[s].u_set_gate``
     - 2 and 4
     - a row of the set is written
     - no
     - luma 2.9%, chroma 1.5%
   * - row gates of the left-column store, now clocked by the set gates
     - 512
     - the row is written
     - no
     - under 1% (run power-1)
   * - slot gates of the filter's references,
       ``u_ipf.g_slot[s].u_top_slot_gate`` and ``u_left_slot_gate``
     - 4
     - the slot's top or left references are written, or core reset
     - yes
     - top 1.1%, left 5.2%
   * - store-read gates, ``u_writeback.u_luma_read_gate`` and
       ``u_chroma_read_gate``
     - 2
     - ``store_luma_read``, ``store_chroma_read``
     - no
     - luma 0.1%, chroma 3.0%

The last column is the share of the workload's 8,745 cycles in which the
enable is high, from the RTL runs of ``make clock-activity-rtl``. The
netlist runs of the clock-activity check below give the same openings on
the layout of power-11.

SRAM gates
^^^^^^^^^^

Each macro of a bank has a gate of its own (``ccp_clock_gate``, a wrapper
of ICGx1_ASAP7_75t_L). Its enable is the bank's ``enable``, which also
drives the macro's ``ce_in``. The sequencer forms it for each bank as
``lane_read | nb_req | wb_req``, combinationally from its registered state.
The gate therefore passes the very edge at which the macro takes
``ce_in``. A registered copy of the access would add a cycle. Latency would
then be 35 cycles, over its limit for 4-wide blocks, and read data would no
longer arrive two cycles after the grant, which the lane FIFO's credits and
the read-modify-write rely on. With the access itself as enable, latency and
throughput stay at 34 and 512 cycles. The test enable is ``scan_en``, as on
every gate, and the gate leaves the reset out (section Clocks and resets).

One gate per bank would not do. The two macros of a chroma bank face
channels 25 um or more apart. One ICGx1 driving two BUFx12f over that wire
(9 to 10 fF) gives 110 to 130 ps of transition against the 60 ps limit, and
the extra 25 to 37 um of wire (15 to 22 ps) is wider than the 10 ps window
of the SRAM lead.

The lead of section Clock tree is now set through the gate. Before the tree
is built, ``flow/cts_pre.tcl`` takes each SRAM gate's clock pin off the net
and moves the gate 6 um beside its macro's clock pin. Its output net is held
until the next step, since repair would otherwise buffer it as a data net.
Once the tree is built, ``flow/cts_post.tcl`` puts a BUFx12f 3 um beside the
pin, between gate and pin, because the pin's 25 fF behind the gate alone
breaks the transition limit. It feeds the gate from a buffer at a tap of
the register tree. The tap is chosen so that the pin sees the clock 35 ps
before the mean of its registers. The taps' arrivals step by a tree level of
about 25 ps, so the tap is chosen up to 12 ps early and the buffer at the
tap is then made weaker (BUFx12f down to BUFx2) to add the rest. Taking a
tap changes its net a little for the other macros, so all 20 macros are
tuned in three passes. ``flow/global_route_post.tcl`` chooses the taps again
on the global routes.

Routing still moves some leads by a few ps. On the routed layout
``flow/clock_trim.tcl`` therefore sets the threshold voltage (RVT, LVT or
SLVT, at the same footprint, so no wire moves) of the gate and the pin's
BUFx12f of each macro whose lead lies outside 31 to 39 ps, choosing the pair
that comes nearest 35 ps while the gate's enable keeps 5 ps of setup slack.
The lead counts from the mean of the macro's registers, which these swaps
leave alone. On the layout of release 1.2 six of the 20 leads were trimmed,
from 27.1 to 43.7 ps before the trim to 33.4 to 36.6 ps after it (power-11).

Each gate drives nothing but its BUFx12f, so the feed net from the tap
buffer to the gate has a clock gate as its only load. If that net counted as
a leaf net, up to 100 um of clock above the last buffer level could run on
M3 or M4. A gate that drives clock buffers alone therefore counts as part of
the trunk, both in the router's per-net layer rule and in the clock layer
check (``make check-clock-layers``).

Gates in the logic
^^^^^^^^^^^^^^^^^^

On power-1 the left-column store's 512 row gates (10 registers each) were
almost never open, but each gate cell drew about 2.4 uW and loaded the tree
with its clock pin (2.3 fF) in every cycle. A set gate in each of the six
store sets (two luma, four chroma) now clocks the row gates of its set and
opens only when a row of the set is written, so those row gates' clock pins
stand still between writes. Like the row gates, the set gates leave the
reset out, because the store keeps its contents through a core reset. The
filter's reference store is built the same way: four slot gates, for the
top and left references of each of its two slots, clock the filter's 8 top
gates and 128 left row gates. Those lower gates open in reset, so the slot
gates do too.

The store-read row groups of the write-back (327 registers) ran on the free
clock, although they load only on a store read, a few times a start. Each
group now has a gate on its read strobe. Its registers have no reset value,
so the gate has no reset term.

Vt recovery
^^^^^^^^^^^

An SLVT cell draws about 1.7 times the internal power of its LVT twin, and
after the last repair many SLVT cells sit on paths with slack to spare. ``flow/vt_recovery.tcl`` runs at the end of
``flow/global_route_post.tcl``, after the last repair. An SLVT data cell
whose worst setup slack at SS (aging derate included) is at least the
repairs' margin of 20 ps plus 25 ps goes to LVT, and an LVT cell with the
margin plus 40 ps goes to RVT. Clock buffers and gates keep their cells,
because a swap there would move the tree's arrivals, and so do cells that
the flow's dont-use list bars. Swaps on paths that then fall under the
margin are taken back, worst path first. On the layout of release 1.2 the
step took SLVT from 19,171 to 8,386 of 81,406 cells, and the setup WNS on
the global routes from 25.9 to 13.3 ps (power-11). SLVT is 10.3% of the
instances at the end.

Results
^^^^^^^

.. list-table:: Workload power at TT by step (sign-off's power check, mW)
   :header-rows: 1

   * - Layout
     - Run
     - Macros
     - Logic
     - Total
   * - 1.1 function, flow of release 1.1
     - power-1
     - 122.96
     - 37.90
     - 160.85
   * - SRAM gates
     - power-2
     - 58.40
     - 37.11
     - 95.51
   * - and Vt recovery
     - power-3
     - not given
     - 36.49
     - not given
   * - and set, slot and read gates, with the flow's changes (release 1.2)
     - power-11
     - 58.39
     - 35.46
     - 93.84

The power goal of release 1.2, 128.8 mW (20% under the 161.0 mW of release
1.1), is met at 93.84 mW. Most of the saving rests on the macro model, which
charges its clock pin on every edge. A compiled SRAM that gates its own clock
on chip enable would save far less, so the macro figures are estimates. The
second goal, logic power at most 34.10 mW (10% under 37.90 mW), is not met:
35.46 mW is 6.4% under. The set and slot gates gave 34.02 mW on one trial
layout (power-5), but the tree builder balances their extra gate level by
adding buffers to the rest of the tree, which takes back most of the saving.
Fewer gate copies, in groups of 24 within 30 um, gave 34.33 mW but spread the
registers over 47.4 ps and broke the skew and the SRAM leads (power-4). The
miss is an open item.

The project's clock-activity check (``make clock-activity``) runs the
testbench's workload and back-pressure (``+test=backpressure +seed=3``) runs
on the routed netlist in the simulator and watches the 32 gates of the table
above that are not row gates, each with its copies. A gate must open in every
cycle in which it is needed and in at most a margin of other cycles:

.. list-table:: Clock-activity check
   :header-rows: 1

   * - Gate
     - Needed when
     - Margin of other openings
   * - SRAM gate
     - its macro is accessed
     - 0
   * - gate of registers (store-read gates)
     - one of its registers changes
     - the reset cycles plus 16
   * - gate of gates (set and slot gates)
     - one of its lower gates' enables is high
     - the reset cycles plus 16

A gate of registers may also open for a load that writes the value that a
register already holds, which the check cannot tell from a useless opening,
hence the 16. On power-11 all 32 gates passed both runs with no extra
opening (workload 8,745 cycles, back-pressure 22,972, 72 reset cycles). With
its enable tied on, an SRAM gate failed with 5,670 extra openings in the
workload and a set gate with 8,486.
