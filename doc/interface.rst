Meissa-CCP interface
====================

The chroma predictor ``ccp`` sits in the decoder between the reconstruction
path, the conventional intra predictor and the residual adder. The decoder
writes reconstructed luma and chroma into the block's buffers through two
write-back ports, sends one start command for each chroma component of a
block, supplies the conventional chroma prediction and takes the final
prediction, 8 samples a beat. A register port on its own clock holds the mode
enables and the picture width. All other ports run on ``clk``. The function
behind these ports is given in the *Meissa-CCP specification*.

This edition describes release 1.5. The one change of release 1.1 at the
ports is marked "Release 1.1" in the sections Register port and Commands.


Ports
-----

A budget is the share of the clock period spent outside the block, counted
from the mean clock arrival at the port registers. An input with a 45% budget
leaves the block 55% of the period to its first register. The budgets apply in
both modes, as a share of the period in that mode (``clk`` has 10 ns in scan
shift). Every input is driven by a BUFx2_ASAP7_75t_R and every output drives
4 fF. Pins are on M4 to M7. Samples are 10 bits, and sample or slot s of a data
bus is in bits 10s + 9 to 10s.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 5 6 10 6 10 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - clk
     - in
     - 1
     -
     - north
     -
     - core clock, 689.6 ps (1.45 GHz) to 10 ns in the functional mode,
       10 ns in scan shift
   * - rst_n
     - in
     - 1
     - none
     - north
     - none
     - core reset, active low, asynchronous
   * - reg_clk
     - in
     - 1
     -
     - north
     -
     - register port clock, 10 ns, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - none
     - north
     - none
     - register port reset, active low, asynchronous
   * - reg_req
     - in
     - 1
     - reg_clk
     - north
     - 50%
     - access request
   * - reg_write
     - in
     - 1
     - reg_clk
     - north
     - 50%
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 4
     - reg_clk
     - north
     - 50%
     - register address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - 50%
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - 50%
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - 50%
     - read data, defined while reg_ack is high after a read
   * - cmd_valid
     - in
     - 1
     - clk
     - north
     - 55%
     - command valid
   * - cmd_data
     - in
     - 64
     - clk
     - north
     - 55%
     - command
   * - cmd_ready
     - out
     - 1
     - clk
     - north
     - 40%
     - command ready
   * - rec_luma_valid
     - in
     - 1
     - clk
     - west
     - 45%
     - luma beat valid
   * - rec_luma_data
     - in
     - 160
     - clk
     - west
     - 45%
     - 16 reconstructed luma samples
   * - rec_luma_mask
     - in
     - 16
     - clk
     - west
     - 45%
     - write enable per sample
   * - rec_luma_row
     - in
     - 7
     - clk
     - west
     - 45%
     - luma row in the CTU
   * - rec_luma_col
     - in
     - 9
     - clk
     - west
     - 45%
     - segment column in the picture
   * - rec_luma_ready
     - out
     - 1
     - clk
     - west
     - 40%
     - luma beat ready
   * - rec_chroma_valid
     - in
     - 1
     - clk
     - west
     - 45%
     - chroma beat valid
   * - rec_chroma_data
     - in
     - 80
     - clk
     - west
     - 45%
     - 8 reconstructed chroma samples
   * - rec_chroma_mask
     - in
     - 8
     - clk
     - west
     - 45%
     - write enable per sample
   * - rec_chroma_comp
     - in
     - 1
     - clk
     - west
     - 45%
     - component, 0 for Cb and 1 for Cr
   * - rec_chroma_row
     - in
     - 6
     - clk
     - west
     - 45%
     - chroma row in the CTU
   * - rec_chroma_col
     - in
     - 9
     - clk
     - west
     - 45%
     - half-word column in the picture
   * - rec_chroma_ready
     - out
     - 1
     - clk
     - west
     - 40%
     - chroma beat ready
   * - conv_valid
     - in
     - 1
     - clk
     - east
     - 40%
     - conventional beat valid
   * - conv_data
     - in
     - 80
     - clk
     - east
     - 40%
     - 8 samples of conventional chroma prediction
   * - conv_ready
     - out
     - 1
     - clk
     - east
     - 40%
     - conventional beat ready
   * - pred_valid
     - out
     - 1
     - clk
     - east
     - 40%
     - prediction beat valid
   * - pred_data
     - out
     - 80
     - clk
     - east
     - 40%
     - 8 samples of final chroma prediction
   * - pred_comp
     - out
     - 1
     - clk
     - east
     - 40%
     - component of the beat, 0 for Cb and 1 for Cr
   * - pred_last
     - out
     - 1
     - clk
     - east
     - 40%
     - last beat of the component block
   * - pred_ready
     - in
     - 1
     - clk
     - east
     - 40%
     - prediction beat ready
   * - scan_en
     - in
     - 1
     - clk and reg_clk
     - south
     - 50% in shift
     - scan enable, held low in the functional mode
   * - scan_in
     - in
     - 17
     - clk for 15:0, reg_clk for 16
     - south
     - 50%
     - scan chain inputs
   * - scan_out
     - out
     - 17
     - clk for 15:0, reg_clk for 16
     - south
     - 50%
     - scan chain outputs

The resets are asynchronous at their pins and have no budget. Each passes a
two-flop synchronizer into each clock domain, so a reset takes effect two or
three edges of a clock after its pin changes.


Streams
-------

The command, reconstruction, conventional and prediction ports are
valid/ready streams on ``clk``. The same rule holds for each of them, in both
directions:

* A beat is transferred at a rising edge of ``clk`` at which valid and ready
  are both high.
* Valid must not depend on ready. The sender raises valid when it has a beat,
  without waiting for ready and without a combinational path from ready.
* Once valid is high, it stays high and the beat's data stay unchanged until
  the transfer.

Ready may rise and fall in any cycle. Each ready and each output of the
prediction port is driven by a register, so none of them depends on an input
in the same cycle. A reset is the only case in which the block drops
``pred_valid`` without a transfer (section Resets).

The ordering rules compare the cycles in which beats and commands are
accepted, not the order in which the decoder made them. A beat that follows a
command in decoding order must therefore be accepted in a later cycle than the
command. The decoder keeps this by presenting such a beat only after the
command has been accepted.


Register port
-------------

The register port runs on ``reg_clk``, and the requester is synchronous to
it. An access is a four-phase handshake:

1. The requester drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` in the same cycle or later.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the value
   while ``reg_ack`` is high. For a write to CONTROL or PIC_WIDTH, ``reg_ack``
   rises only once the core's copy holds the new value.
3. The requester lowers ``reg_req``. ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` must not change between the rise of ``reg_req`` and this
   step.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

``reg_ack`` rises at most 4 ``reg_clk`` edges after the edge that first
samples ``reg_req`` high, or at most 8 for a write to CONTROL or PIC_WIDTH,
which waits for a round trip through ``clk``. That bound holds with ``clk``
at 1.45 GHz, and the write is not acknowledged while ``clk`` is stopped.
``reg_ack`` falls at most 4 edges after the edge that first samples
``reg_req`` low.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 12 10 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - CONTROL
     - read/write
     - 0x0000_0003
     - bit 0 FUSION_EN blends with the conventional prediction, bit 1 IPF_EN
       applies the intra prediction filter, bits 31:2 read 0
   * - 0x1
     - PIC_WIDTH
     - read/write
     - 0x0000_2000
     - bits 13:0 WIDTH, picture width in luma samples (8,192 after reset),
       bits 31:14 read 0
   * - 0x2
     - STATUS
     - read only
     - 0x0000_0000
     - bits 15:0 COMPONENTS, component blocks whose last beat has left,
       modulo 65,536. Bit 16 WIDTH_ERROR, a start reached past WIDTH. Bit 17
       RESERVED_CMD, a command with opcode 11 was accepted. Release 1.1:
       also set by an accepted START with mode 3 or a width or height code
       of 5 to 7. Bits 31:18 read 0
   * - 0x3
     - ID
     - read only
     - 0x4D43_5001
     - block identifier
   * - 0x4 to 0xF
     -
     - read only
     - 0x0000_0000
     - unused

Writes to STATUS, ID and the unused addresses are acknowledged and have no
effect, and write data in bits that read 0 is ignored. CONTROL and PIC_WIDTH
are reset by ``reg_rst_n`` and STATUS by ``rst_n``. WIDTH_ERROR and
RESERVED_CMD stay set until ``rst_n``. STATUS is copied from the core as one
snapshot, so its three fields always come from the same ``clk`` cycle. A read
can trail the core, but while ``clk`` runs it returns the core's value once
the core has held that value for 8 ``reg_clk`` periods.


Commands
--------

The command formats and their fields are tabled in the *Meissa-CCP
specification*, section Commands. At the port the following also holds.

The block keeps up to four starts and two CTU_ENDs. Starts are carried out
in acceptance order, and CTU_ENDs as the section Bottom rows and CTU_END
gives. Opcodes 00 and 11 are dropped when they are accepted. A
start latches the core's copy of CONTROL and PIC_WIDTH in the cycle it is
accepted, and its width check uses that copy. Each start is handled on its
own, and the block does not pair a Cr start with the Cb start before it. A
start of a W x H block takes W x H / 8 conventional beats and gives
W x H / 8 prediction beats, in the order of the starts. The CTU column of a
start is x >> 6, and CTU_END k closes CTU column k. A start that breaks the
placement rules of the specification still gives W x H / 8 beats, but their
values are not defined.

Release 1.1: a START with a reserved mode or size code sets RESERVED_CMD
when it is accepted (*Meissa-CCP specification*, section Commands), and is
otherwise carried out as in release 1.0. While such a START waits at the port
with ``cmd_ready`` low, the bit is not yet set, and ``cmd_data`` sets nothing
while ``cmd_valid`` is low.


Reconstruction beats
--------------------

A luma beat is one aligned 16-sample row segment, and a chroma beat one
aligned 8-sample row segment of one component. The CTU row is not on the
port, since a beat belongs to the CTU row being decoded. Its CTU column is
``col >> 3`` on both ports.

.. list-table:: Luma beat
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - rec_luma_data
     - sample s (0 to 15) is luma column 16 x col + s of the picture
   * - rec_luma_mask
     - bit s set writes sample s, bit s clear keeps the stored sample and
       ignores its data
   * - rec_luma_row
     - luma row in the CTU, 0 to 127
   * - rec_luma_col
     - segment column in the picture, 0 to 511 (segment col mod 8 of its CTU)

.. list-table:: Chroma beat
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - rec_chroma_data
     - sample s (0 to 7) is chroma column 8 x col + s of the picture
   * - rec_chroma_mask
     - bit s set writes sample s, bit s clear keeps the stored sample and
       ignores its data
   * - rec_chroma_comp
     - 0 for Cb, 1 for Cr
   * - rec_chroma_row
     - chroma row in the CTU, 0 to 63
   * - rec_chroma_col
     - half-word column in the picture, 0 to 511. Columns 2m and 2m + 1 are
       the low and high halves of one 16-sample buffer word

For example the luma sample at picture column 1,000 in CTU row 5 travels in
the beat with col 62 and row 5 as sample 8, and belongs to CTU column 7. The
Cr sample at chroma column 300 travels with col 37 as sample 4, in the high
half of word 18, in CTU column 4.

Partial segments (mask not all ones) are legal on both ports, because 4- and
8-wide blocks and picture edges write them. A beat with an all-zero mask is
accepted and writes nothing. The block does not check a beat's position
against PIC_WIDTH.


Conventional and prediction beats
---------------------------------

Both streams carry a component block in raster order, 8 samples a beat, with
the same packing. For W of 8 or more, beat n of row j holds samples i = 8n to
8n + 7 in slots 0 to 7. For W = 4, beat n holds row 2n in slots 0 to 3 and row
2n + 1 in slots 4 to 7. A 16x4 block therefore takes 8 beats (two a row), and
a 4x8 block 4 beats.

``pred_comp`` is the component of the start on each beat of its block, and
``pred_last`` is high on the block's last beat only. Both are low while
``pred_valid`` is low. The conventional port
carries no component or position. The k-th conventional beat accepted since
the last core reset is fused with the k-th prediction beat, and the beats are
taken with FUSION_EN clear too, so the decoder sends W x H / 8 of them for
each start.

With the block idle, the start's co-located luma and neighbors already in the
buffers, ``conv_valid`` and ``pred_ready`` high, the first beat of row 0 is on
``pred_*`` at most 34 cycles after the cycle in which the start is accepted.
Under the same conditions back-to-back 32x32 Cb and Cr starts give one pair
every 512 cycles or less, and the first beat of a block follows the last
beat of the block before it 2 cycles later. At a CTU boundary this holds
when the first starts of the new CTU are accepted before the CTU_END of the
CTU to their left, as they are from a decoder that issues each start as soon
as its samples are written back. That CTU_END then delays none of them, and
the first beat of the new CTU follows the last beat of the CTU before it 2
cycles later, as between any two blocks. The testbench's workload run checks
both at every CTU boundary (run throughput-1). A start accepted after
CTU_END k fetches only once the copy of CTU k is done (section Bottom rows
and CTU_END). A decoder that holds the next CTU's first start until after the
CTU_END therefore sees a gap at that boundary of about the copy (19 to 27
cycles in that run) and one parameter pass.

These figures are those of 16 lanes (``LANES`` = 16), the size delivered.
With fewer lanes each luma word takes 16 / ``LANES`` cycles in the lanes,
and the bench's latency and workload runs give the following (run lanes-1).
Only 16 lanes meet the specification's latency limit of 34 cycles.

.. list-table:: Latency and throughput by lane count (cycles)
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - LANES
     - Start to first beat of row 0, 4-wide blocks
     - Start to first beat of row 0, other blocks
     - 32x32 pair
     - Between blocks
   * - 16
     - 34
     - 32
     - 512
     - 2
   * - 8
     - 38
     - 34
     - 1,024
     - 4
   * - 4
     - 46
     - 38
     - 2,048
     - 8


Where requests meet
-------------------

The rules behind this section are in the *Meissa-CCP specification*, section
Ordering rules. Here each case is given as it is seen at the ports. "Before"
and "after" compare acceptance cycles.

Write-back and starts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - beat accepted in an earlier cycle than a start
     - visible to the start. The start's first read waits until the beat is
       in its bank.
   * - beat accepted in the same cycle as a start
     - counts as before the start, so it is visible
   * - beat accepted after a start, to a word the start still needs
     - held until the start releases the word (table below). Not visible to
       the start, visible to any start accepted after the beat.
   * - beat accepted after a start, to a word the start does not need
     - written as it comes. Not visible to the start, order free.
   * - beats on the luma port against beats on the chroma port
     - order free, since the two ports do not share a word
   * - conventional beats against commands
     - order free, beats pair with prediction beats by count
   * - start accepted before CTU_END k
     - reads the line buffers as they were before the copy of CTU k
   * - start accepted after CTU_END k
     - reads the line buffers after the copy of CTU k

A start holds the words below, in CTU-modulo rows and columns, so the next
CTU's beats to the same buffer positions are held as well. A beat is held
when any part of its word or half-word lies in a held range, whatever its
mask. The -1 terms are dropped at the CTU's top edge (y = 0) and left edge
(x mod 64 = 0), where the neighbors come from the line buffers and the
left-column store.

.. list-table:: Words held by a start at chroma position (x, y), size W x H
   :header-rows: 1
   :widths: 22 50 28

   * - Words
     - Range
     - Released
   * - luma, co-located
     - luma rows 2y to 2y + 2H - 1, segments (2x mod 128) >> 4 to
       ((2x + 2W - 1) mod 128) >> 4
     - by the time its lane pass has issued its last read
   * - luma, neighbors
     - luma rows max(2y - 1, 0) to 2y + 2H - 1, segments
       ((2x - 1) mod 128) >> 4 to ((2x + 2W - 1) mod 128) >> 4, where they
       are not co-located
     - when its neighbor fetch ends
   * - chroma of its component, neighbors and IPF references
     - chroma rows max(y - 1, 0) to y + H - 1, half-word columns
       ((x - 1) mod 64) >> 3 to ((x + W - 1) mod 64) >> 3
     - when its neighbor fetch ends
   * - left-column store set, when x mod 64 = 0 and left neighbors are
       available
     - luma beats in segment 7 of a CTU column of parity ((x >> 6) - 1) mod 2,
       rows 2y to 2y + 2H - 1, and beats of its component in half-word column
       7 of such a CTU column, rows y to y + H - 1
     - when its neighbor fetch ends

Writes to one word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two beats to one word on one port
     - take effect in acceptance order. Each sample ends with the data of the
       last accepted beat whose mask bit is set for it. The one exception is
       a bottom-row beat set aside for a copy, which takes effect after the
       copy (section Bottom rows and CTU_END).
   * - the two half-word chroma beats of one word, or partial luma beats of
       one word, accepted back to back
     - merged into one bank write, with the same outcome
   * - any other partial beat
     - a read-modify-write of the word, finished before a later beat to that
       word is written and before a later start reads it. Same outcome, at
       the cost of two bank cycles.
   * - full-mask luma beat
     - written directly

A word is written as soon as the next beat at the head of its port is for
another word. A partial word also waits up to three cycles for a beat of the
same word before its read-modify-write, so that half-word beats every second
cycle still merge.

Held beats
~~~~~~~~~~

A held beat stays at the head of its port, and the port's later beats wait
behind it in order. The other reconstruction port goes on. The port's ready
falls once its two-entry skid buffer is full, that is, once the held beat and
one more are waiting. The held beat goes on when all starts accepted before
it have released its word, in the next cycle in which its bank is free of
lane and neighbor reads. Ready rises again when the skid buffer has room.

A bottom-row beat that waits for a copy (section Bottom rows and CTU_END) is
set aside instead, once no start holds its word. It keeps one entry of the
skid buffer, and the port's later beats pass it through the other, so the
port takes at most one beat every second cycle. The set-aside beat is written
once its copy is done, ahead of the beat at the head. A start accepted after
it waits for it like for any earlier beat. One beat a port can be set aside:

* a second bottom-row beat that waits for a copy is held at the head as
  above, with the port's later beats behind it;
* 63 beats can pass a set-aside beat, and the 64th is held at the head until
  the set-aside beat is written.

A release needs only that the starts before the beat run. The decoder must
therefore keep taking their prediction beats and supplying their conventional
beats, and must never make a start or a CTU_END wait for the acceptance of a
beat that follows it in decoding order.

Bottom rows and CTU_END
~~~~~~~~~~~~~~~~~~~~~~~

The CTU column that last wrote luma row 127 or chroma row 63 owns the bottom
rows until its CTU_END has copied them to the line buffers. A bottom-row beat
that must wait for a copy is set aside or held (section Held beats). When the
decoder keeps the rules below, line buffer k receives exactly the bottom-row
beats of CTU k accepted before CTU_END k:

* while no CTU owns the bottom rows, the first bottom-row beat of CTU k comes
  before any bottom-row beat of a later CTU, on either port;
* every start of CTU k comes before the first bottom-row beat of a later CTU;
* no start that reads line buffer k (y = 0, x >> 6 = k, top available) comes
  between a waiting bottom-row beat and CTU_END k, since the copy waits for
  that start's fetch and the start waits for the beat;
* every beat of CTU k on a port comes before a second waiting bottom-row beat
  of a later CTU on that port, and within 63 beats of the first;
* every beat of CTU k comes before any start of a later CTU that follows a
  waiting bottom-row beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - bottom-row beat while no CTU owns the bottom rows, or of the owning
       CTU column before its CTU_END
     - written as it comes, and its CTU column owns the bottom rows
   * - bottom-row beat of another CTU column
     - waits until the owner's CTU_END has copied, then is written, and its
       CTU column owns the bottom rows
   * - bottom-row beat of CTU k accepted after CTU_END k
     - waits until that copy is done, then is written, and CTU k owns the
       bottom rows again. Other CTU columns' bottom-row beats then wait for
       another CTU_END k.
   * - beat to any other row
     - not affected
   * - bottom-row beats of two columns on the two ports, both free to go
       while no CTU owns the bottom rows
     - the luma beat goes first and its column owns the bottom rows, so the
       chroma beat waits for that column's CTU_END
   * - CTU_END k
     - the copy runs once all beats accepted before it, or in its cycle, are
       in their banks, apart from a set-aside bottom-row beat of another
       CTU, a bottom-row beat of another CTU held at the head of its port for
       a copy alone, and a beat held at the head because 63 beats have passed
       a set-aside one, each together with the beats behind it. It also waits for the neighbor
       fetch of every earlier start that reads the line buffers at column k
       (y = 0, x >> 6 = k, top available) to end, and for no fetch of a start
       at a CTU's top edge (y = 0) to be running. Starts accepted after it
       fetch after the copy.
   * - CTU_END k when no bottom-row beat of CTU k has been written since the
       last copy of column k
     - the copy runs as above, but no bottom-row beat waits for it, so the
       values that it writes into line buffer k are undefined
   * - other starts accepted before CTU_END k
     - order free against the copy, since they do not read the words that it
       writes
   * - CTU_END accepted while another waits
     - carried out after it, in the order received
   * - bottom-row beat of a later CTU accepted before CTU_END k, or in its
       cycle
     - waits until the copy is done. It does not delay the copy, and the
       beats of CTU k behind it on its port pass it while it is set aside.
   * - beat of CTU k on a port behind a second waiting bottom-row beat of a
       later CTU, or 64 or more beats behind the first
     - the port holds these beats until after the copy of CTU k, so the
       block stops, or the copy misses a bottom-row beat among them. The
       decoder keeps the fourth rule above.
   * - bottom-row beat of a later CTU while no CTU owns the bottom rows, and
       CTU k's after it
     - the later CTU owns the rows, CTU k's beats wait for its CTU_END, which
       comes after CTU_END k, and the block stops. The decoder keeps the
       first rule above.
   * - start of CTU k after a waiting bottom-row beat of a later CTU
     - it waits for that beat. If it holds a word of a beat that the copy of
       CTU k needs, the block stops. The decoder keeps the second rule above.
   * - bottom-row beat of CTU k and a waiting beat of a later CTU to the same
       word
     - the line buffer takes CTU k's samples. The CTU buffer word keeps the
       later CTU's samples where its mask is set, since that beat is written
       after the copy, and CTU k's elsewhere.
   * - start of a later CTU after a waiting bottom-row beat, then a beat of
       CTU k to a word that the start holds
     - the start waits for the waiting beat, that beat for the copy, the
       copy for the beat of CTU k, and that beat for the start, so the block
       stops. The decoder keeps the fifth rule above.
   * - up to three starts accepted after such a waiting beat and before
       CTU_END k
     - they wait for the beat. CTU_END k is accepted and its copy goes ahead
       of them, which frees the beat.
   * - a fourth such start
     - the block stops, because the four starts fill the command queue and
       ``cmd_ready`` stays low, so CTU_END k is never accepted. The decoder
       issues no such start.
   * - picture one CTU wide
     - the CTU below has the same column. The decoder sends CTU_END of the
       CTU above before any bottom-row beat of the CTU below, and those
       beats then wait for its copy, so the line buffers hold the CTU
       above's rows.


Starts without written luma
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start whose co-located luma or neighbors were never written is an error of
the decoder. The block computes from whatever the buffers hold at those
positions, gives the start's W x H / 8 beats with ``pred_last`` on the last,
and does not stall. The values of those beats are not checked.

Back-pressure
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Port
     - Low when
     - Buffer
     - Drained by
   * - cmd_ready
     - four starts or two CTU_ENDs wait, or core reset
     - 4 starts, 2 CTU_ENDs
     - starts and CTU_ENDs being carried out
   * - rec_luma_ready
     - two beats wait (a set-aside beat counts), or core reset
     - 2 beats
     - the head beat moving on, which needs it not held, its luma bank free
       of lane and neighbor reads and the merge register free
   * - rec_chroma_ready
     - two beats wait (a set-aside beat counts), or core reset
     - 2 beats
     - as luma, with neighbor reads only on the chroma banks
   * - conv_ready
     - four beats wait, or core reset
     - 4 beats
     - one beat for each prediction beat formed, which follows the lane pass
       and ``pred_ready``
   * - pred_valid
     - the output buffer is empty, or core reset
     - 4 beats
     - ``pred_ready``. With it low the block stops once four beats wait, and
       nothing is lost.

The register port has no back-pressure beyond its handshake.

Register writes and starts
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - start accepted before ``reg_req`` of a write rises
     - takes the old value
   * - start accepted while the write waits for ``reg_ack``
     - takes the old or the new value, order free
   * - start accepted after the ``reg_clk`` edge at which ``reg_ack`` rises
     - takes the new value
   * - write while a block is in flight or queued
     - the block keeps the values it latched
   * - writes to CONTROL and PIC_WIDTH in turn
     - each is its own transfer. A start between the two acknowledges takes
       one new and one old value, so both are written before the first
       start that needs them.


Resets
------

``rst_n`` and ``reg_rst_n`` must each stay low for at least four ``reg_clk``
periods (40 ns) with both clocks running, and at power-up both are low
together for that time. Each reset reaches both halves of a crossing, through
one synchronizer in each clock domain, and the slow ``reg_clk`` side needs up
to four edges to apply it: one that can be lost to metastability, two through
the synchronizer and one that resets the registers. A shorter pulse can reset
one half of a crossing and not the other, and the configuration then stays
stale. The clocks must run because each reset is applied at a clock edge.
The same 40 ns give the ``clk`` side its four edges at any ``clk`` period up
to 10 ns, the longest that the block supports.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 12 22 24 20 22

   * - Reset
     - Low outputs
     - Lost
     - Kept
     - First cycle after release
   * - rst_n
     - ``cmd_ready``, ``rec_luma_ready``, ``rec_chroma_ready``, ``conv_ready``
       and ``pred_valid`` fall within three ``clk`` edges of the pin falling.
       ``conv_ready`` rises after the second ``clk`` edge after the pin rises,
       ``cmd_ready``, ``rec_luma_ready`` and ``rec_chroma_ready`` after the
       third, each one edge later if the rise meets an edge.
     - queued commands, the start in flight (no further beats, no
       ``pred_last``), beats accepted and not yet in their bank, waiting
       conventional and prediction beats, bottom-row ownership, all holds,
       STATUS (reads 0). A beat accepted in the cycles before the readies fall
       is lost too.
     - CONTROL, PIC_WIDTH and the core's copy, the register port, which
       stays usable, and the contents of the banks, line buffers and
       left-column store
     - each ``clk`` port may present a beat, which is accepted when its ready
       rises. The conventional beat count starts again.
   * - reg_rst_n
     - ``reg_ack`` falls within three ``reg_clk`` edges of the pin falling and
       is held low until the synchronized reset ends, two ``reg_clk`` edges
       after the pin rises. No ``clk`` port is affected.
     - the access in progress, CONTROL and PIC_WIDTH (back to 0x3 and 8,192),
       the core's copy (back to the defaults within three ``clk`` edges of
       the pin falling)
     - STATUS, all ``clk`` ports, the blocks queued or in flight with the
       values they latched
     - ``reg_req`` may be raised. A request that is high when ``reg_ack`` is
       released is served as a new access.

After ``rst_n`` alone, a beat or a copy in flight may or may not have reached
the buffers. The decoder therefore writes again every sample that its next
starts read, which for a start at a CTU's top edge includes the bottom rows of
the CTU above, followed by that CTU's CTU_END. The reset also drops a
set-aside beat, the waiting CTU_ENDs and the bottom-row owner, so before any
other bottom-row beat the decoder sends again the bottom-row beats and then
the CTU_END of each CTU whose CTU_END was not followed, before the reset, by
a prediction beat of a start accepted after it. Such a beat shows that the
copy has run. A start accepted within three
``clk`` edges of the fall of ``reg_rst_n`` takes the old or the default
configuration, and later starts take the defaults until a write is
acknowledged.
