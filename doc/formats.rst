Link and engine formats
=======================

This chapter fixes every word format on the two links and every interface
between the units of an engine. The reference model, the RTL and the
testbench all follow it.

Byte and bit order
------------------

A link word carries 4 bits on each lane. Lane ``i`` carries word bits
``[4i+3:4i]`` with bit ``4i`` first in time. Bytes in a word are little
endian (byte 0 in bits ``[7:0]``). The inbound word is 32 bits (8 lanes),
the outbound word 64 bits (16 lanes). Both links run at 500 Mb/s per lane
with a 250 MHz forwarded clock that is edge aligned with the data (a data
transition on every clock edge). The receiver shifts its sampling clock
by a quarter of the clock period.

Idle and training pattern
-------------------------

Between transfers, and on the outbound link whenever no segment is ready,
the transmitter sends idle words. Outbound segments may follow each other
with no idle word between them. Idle
words alternate between ``IDLE_A`` (every nibble ``0x1``) and ``IDLE_B``
(every nibble ``0x7``), starting with ``IDLE_A`` after each transfer or
segment. The four rotations of each nibble are distinct from each other
and from the other nibble, so a lane finds its nibble boundary on either
idle word. Lanes that see ``IDLE_A`` while the latest lane still sees
``IDLE_B`` are one word early and are delayed by one word, so every lane
is aligned to the latest one. The alternation resolves lane skew below
one word (8 ns) less one phase step of the sampling clock, 7,833 ps in
all. The board budget of 8 ns plus the controller's own skew exceeds that
by 467 ps (chapter "Interface", section "Inbound lane skew"), which is a
listed miss. Whole-bit skew within the word is taken up by each lane's
own nibble boundary.

============  ========================  ========================
Word          Inbound (32 bits)         Outbound (64 bits)
============  ========================  ========================
``IDLE_A``    ``0x1111_1111``           ``0x1111_1111_1111_1111``
``IDLE_B``    ``0x7777_7777``           ``0x7777_7777_7777_7777``
============  ========================  ========================

Inbound transfer
----------------

A transfer is a start word, the Zstandard frame padded with zero bytes to
whole words, zero words up to the minimum length, and a CRC word.

=========  ======================================================
Bits       Start word field
=========  ======================================================
[31:28]    marker, ``0xA``
[27:22]    tag (0 to 63)
[21:8]     frame length in bytes (1 to 16383)
[7:0]      CRC-8 over bits [31:8]
=========  ======================================================

The CRC-8 uses polynomial ``0x07``, initial value ``0x00``, no
reflection and no final XOR, computed over the three bytes
``[31:24]``, ``[23:16]``, ``[15:8]`` in that order. The data words follow.
A transfer has ``D = max(ceil(length / 4), 30)`` data words, so every
transfer is at least 32 words long. The last word is the CRC-32 (the
zlib polynomial, reflected, initial value and final XOR ``0xFFFFFFFF``)
over the bytes of the start word and all ``D`` data words in link byte
order. At least one idle word separates two transfers.

An idle word is out of turn when it repeats the idle word before it, and
the first idle word after a CRC word must be ``IDLE_A``. A CRC-32 mismatch
or an idle word out of turn counts as one link error. Four link errors
with neither a good transfer nor a run of 4,096 error-free words between
them lose the alignment. The receiver classifies each transfer as
follows.

===========================================  ===========================================
Condition                                    Result
===========================================  ===========================================
marker wrong or CRC-8 wrong                  framing error, alignment-loss path
length 0                                     framing error, alignment-loss path
word after the CRC word is not idle          framing error, alignment-loss path
length over 12,288 bytes                     tag entered, words discarded by count,
                                             frame ends with ``OVERSIZE``
no engine has the pages for the frame        tag entered, words discarded by count,
                                             frame ends with ``NO_ROOM``
CRC-32 mismatch                              frame ends with ``LINK_CRC``
otherwise                                    frame queued to the chosen engine
===========================================  ===========================================

Outbound segment
----------------

An outbound frame is a series of segments. Each segment is a header
word, ``ceil(length / 8)`` content words (the last one padded with zero
bytes) and a CRC word. A segment holds at most 1,024 content bytes. Every
segment but the last of a frame holds exactly 1,024 bytes. The last
segment holds 0 to 1,024 bytes and carries the frame status. A frame that
ends ``GOOD`` or ``UNCHECKED`` with ``D`` content bytes has
``max(1, ceil(D / 1024))`` segments.

=========  ======================================================
Bits       Segment header field
=========  ======================================================
[63:56]    marker, ``0xA5``
[55:50]    tag
[49:48]    zero
[47:37]    content length in bytes (0 to 1,024)
[36]       first segment of the frame
[35]       last segment of the frame
[34:32]    zero
[31:28]    status, zero unless last
[27:24]    segment index within the frame (0 to 15)
[23:0]     zero on the link
=========  ======================================================

The CRC word carries in bits ``[31:0]`` the CRC-32 (as inbound) over the
bytes of the header word and of all content words, and zero in bits
``[63:32]``. A segment with a word that failed the device's output check
carries the complement of that CRC-32 instead, and the controller
refuses it (chapter "Interface", section "Refused segments"). Inside the
device, header bits ``[23:21]`` carry the loss epoch of the frame. The
merge clears them on the link.

Frame status
------------

======  ================  ==========================================================
Code    Name              Meaning
======  ================  ==========================================================
0       ``GOOD``          decoded without error, content checksum present and equal
1       ``UNCHECKED``     decoded without error, frame has no content checksum
2       ``LINK_CRC``      transfer CRC-32 mismatch
3       ``OVERSIZE``      transfer length over 12,288 bytes
4       ``NO_ROOM``       no engine had free pages for the frame
5       ``FORMAT``        Zstandard format violation (see below)
6       ``CONTENT_SIZE``  content over 16,384 bytes or not equal to the header's size
7       ``CHECKSUM``      content checksum mismatch
8       ``PARITY``        window parity error, or a refused segment
9       ``WATCHDOG``      engine watchdog expired
10      ``LINK_LOST``     link lost while the frame was in flight
11      ``UNSUPPORTED``   dictionary identifier not zero, or skippable frame
======  ================  ==========================================================

Only the status of the last segment is defined for a frame that ends
with an error. The content of its earlier segments is undefined and a
receiver discards it.

A frame with a segment that the device refused ends ``PARITY`` in its
end report, the counters and the error log, while its last segment can
carry another status, because the segmenter forms every header before
the merge checks the segment.

Error order
-----------

A frame can break more than one rule. The status is the first failure in
the following order, which the header stage and decode stage follow
because every unit delivers its declared count of output whether or not
it has found an error.

1. Link checks: ``OVERSIZE``, ``NO_ROOM``, ``LINK_CRC``.
2. Frame header: magic, reserved bit, dictionary identifier
   (``UNSUPPORTED``), content size field over 16,384 (``CONTENT_SIZE``),
   frame running past its length (``FORMAT``).
3. For each block in order:

   a. header-stage checks in parse order: block header (reserved type,
      block past the frame end, block size over the block size limit),
      literals section header (including a regenerated size over the
      block size limit), Huffman tree description, sequences section
      header, each FSE table description,
      treeless or repeat mode without an earlier table, literal
      regenerated size over 16,384 (``CONTENT_SIZE``), more than 65,535
      sequences, literals regenerated size plus three bytes a sequence
      over the block size limit. Every failure here is ``FORMAT`` unless
      marked, and every ``FORMAT`` check of a block ranks above its
      ``CONTENT_SIZE`` check.
   b. decode-stage checks, collected over the whole block: if the
      literal streams, the sequence bitstream or the execution found any
      format violation the block ends ``FORMAT``, otherwise if the
      content passed 16,384 bytes it ends ``CONTENT_SIZE``. Format
      violations here are a Huffman stream not consumed exactly, a
      sequence bitstream not consumed exactly, a bitstream whose last
      byte is zero, an offset code over 16, an offset beyond the content
      produced so far, more literals asked for than the block holds, and
      a block whose literals and match lengths add up to more than the
      block size limit or the content size field. An offset beyond the
      window size but within the content produced so far is taken from
      that content and is not an error. Literals left after the last
      sequence are the block's last literals, so none can be left unused.

4. Frame end: checksum bytes missing or bytes after the frame (``FORMAT``),
   content size not equal to the header's content size field
   (``CONTENT_SIZE``), checksum mismatch (``CHECKSUM``).
5. ``PARITY``, ``WATCHDOG`` and ``LINK_LOST`` override all of the above
   when they happen, because they depend on the hardware state and not on
   the frame.

A Huffman tree description fails with ``FORMAT`` when its FSE-compressed
weights give an accuracy log above 6 (RFC 8878, section 4.2.1.2), when
the code space that its weights leave for the last symbol is not a
power of two, or when its longest code would need more than 11 bits.
The accuracy log is tested as it is read, ahead of the weight counts.

The block size limit is the smaller of the window size and 128 KB (RFC
8878, section 3.1.1.2.4). The window of a single-segment frame is its
content size. A raw or RLE block is held to the limit by its content
size. A compressed block is held to it by its compressed size, by its
literals regenerated size and by its literals plus three bytes a
sequence in the header stage, and by its whole decoded size in the
executor, which receives the limit in the frame start descriptor. The
executor and the reference model also hold every block to the frame's
content size field when there is one. A block of a windowed frame that
passes that field would end its frame ``CONTENT_SIZE`` at the frame end,
and it ends ``FORMAT`` at that block instead.

Engine internal interfaces
--------------------------

All engine interfaces run on ``core_clk``. A stream interface transfers
on a cycle where ``valid`` and ``ready`` are both high.

Frame buffer read port
~~~~~~~~~~~~~~~~~~~~~~

The frame buffer holds twelve pages of 512 words of 32 bits (one EBR
each). Its write port is in ``rx_clk``. Its read port is shared by six
clients (0 header stage, 1 to 4 Huffman streams, 5 sequence reader)
through a round-robin arbiter.

=================  =====  ====================================================
Signal             Dir    Meaning
=================  =====  ====================================================
``req[c]``         in     client ``c`` asks for a word
``addr[c][12:0]``  in     physical address, page in [12:9] and word in [8:0]
``gnt[c]``         out    request taken this cycle
``rvalid[c]``      out    data for client ``c``, exactly two cycles after grant
``rdata[31:0]``    out    shared read data
=================  =====  ====================================================

A client may withdraw a request that has not been granted. A frame's
byte ``b`` lies in page ``page_list[b >> 11]`` at word
``(b >> 2) & 511``. Each client translates with the page list of the
frame that it reads.

Descriptor stream
~~~~~~~~~~~~~~~~~

The header stage sends one descriptor stream, copied to the Huffman
decoder, the FSE decoder and the executor, each through its own queue of
four. A descriptor is pushed only when all three queues have room.

``FRAME_START``: tag, epoch, page list (six 4-bit page numbers),
``has_checksum``, ``has_content_size``, ``content_size``, ``block_limit``
(the block size limit of the section "Error order", up to 131,072).

``BLOCK``: ``last``; literals mode (``RAW``, ``RLE``, ``HUF``, ``TREELESS``);
literal count (regenerated size, 0 to 16,384); ``rle_byte``; number of
streams (1 or 4); for ``RAW`` the start byte; for Huffman modes the start
and end byte of each stream (end exclusive; a backward stream starts
reading at ``end - 1``); ``huf_new`` (the block uses a newly written
Huffman table); number of sequences (0 to 65,535, more than the content
bound allows being a ``FORMAT`` case only when a content bound is hit);
sequence bitstream start and end byte (end exclusive, read backward
from ``end - 1``); ``ll_new``, ``ml_new``,
``of_new``; ``error`` (header-stage status of this block, ``GOOD`` when
none). Raw and RLE blocks are sent as blocks with ``RAW`` or ``RLE``
literals and no sequences.

``FRAME_END``: ``checksum`` (32 bits, when present), ``error`` (frame-end
header-stage status, ``GOOD`` when none).

A ``BLOCK`` with an error is the last ``BLOCK`` of its frame and is
followed by ``FRAME_END``. The header stage skips the rest of the frame.
Every unit consumes a ``BLOCK`` with an error without producing any
output for it, and the executor ends the frame with that error unless an
earlier block already failed.

Table write ports
~~~~~~~~~~~~~~~~~

Each decoder holds two sets of each table. The header stage writes a new
table into the set that the current block does not use, then commits it.
The decoder switches to the committed set at the start of the first
block whose descriptor has the matching ``*_new`` bit. ``free`` is high
while no committed table waits to be switched in. The header stage
writes a table only while ``free`` is high.

Huffman table (decoder weights ``w`` from 1 to ``max_bits``, code length
``max_bits + 1 - w``):

=========================  =====================================================
Signal                     Meaning
=========================  =====================================================
``huf_sym_we``             write one entry of the sorted symbol list
``huf_sym_addr[7:0]``      rank, symbols sorted by weight, then by value
``huf_sym_data[7:0]``      symbol
``huf_max_bits[3:0]``      1 to 11, valid at commit
``huf_start[w][10:0]``     first code of weight ``w`` in ``max_bits`` bits
``huf_rank[w][8:0]``       rank of the first symbol of weight ``w``
``huf_commit``             table complete
``huf_free``               decoder can take a new table
=========================  =====================================================

Codes of weight 1 start at zero and each weight ``w`` occupies
``count[w] << (w - 1)`` code values above the previous weight. A peeked
value ``v`` of ``max_bits`` bits decodes to the largest ``w`` with
``v >= huf_start[w]`` and ``count[w] > 0``, and to the symbol at rank
``huf_rank[w] + ((v - huf_start[w]) >> (w - 1))``.

FSE tables (``k`` 0 literal length, 1 match length, 2 offset). The three
kinds have their own ports so the three builders can run side by side.

=============================  =================================================
Signal                         Meaning
=============================  =================================================
``fse_we[k]``                  write one state of kind ``k``
``fse_state[k][8:0]``          state number
``fse_symbol[k][5:0]``         code of this state
``fse_bits[k][3:0]``           number of state bits read after this state
``fse_base[k][8:0]``           baseline of the next state
``fse_log[k][3:0]``            accuracy log, valid at commit (0 for RLE)
``fse_commit[k]``              table of kind ``k`` complete
``fse_free[k]``                decoder can take a new table of kind ``k``
=============================  =================================================

States are written in increasing order, at most one per cycle and kind.
The decoder maps codes to baselines and extra bits with the fixed tables
of RFC 8878, section 3.1.1.3.2.1. Offset codes above 16 make the block
``FORMAT``.

Literal stream (Huffman decoder to executor)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Huffman decoder writes each block's literals into the four stream
FIFOs and the executor reads them in order. It delivers exactly the
block's literal count, whatever errors it finds, and reports its error
flag with the block's last literal.

======================  =====================================================
Signal                  Meaning
======================  =====================================================
``lit_avail[3:0]``      bytes available at the head of the stream (0 to 8)
``lit_data[63:0]``      the next 8 bytes, byte 0 first, valid up to avail
``lit_take[3:0]``       bytes the executor takes this cycle, at most avail
``lit_block_done``      one-cycle pulse per block, in block order, once the
                        block's literals are all written
``lit_error``           the block's literals broke a rule, valid with done
======================  =====================================================

Sequence stream (FSE decoder to executor)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to two sequences per cycle in lanes 0 and 1. A transfer happens on a
cycle where ``seq_ready`` is high and a lane or ``seq_block_done`` is
valid. Lane 1 is valid only with
lane 0. The values are decoded but not resolved: ``of_value`` is the
offset value of RFC 8878 (1 to 3 select a repeat offset, following the
literal length zero rule). The executor resolves repeat offsets.

=========================  ==================================================
Signal                     Meaning
=========================  ==================================================
``seq_valid[1:0]``         lanes holding a sequence
``seq_ready``              executor takes every valid lane
``seq_ll[l][16:0]``        literal length
``seq_ml[l][16:0]``        match length
``seq_of[l][16:0]``        offset value
``seq_block_done``         with the block's last sequence, or alone (no lane
                           valid) when the block has none
``seq_error``              with done, the sequence bitstream was not consumed
                           exactly, its last byte is zero, or an offset code
                           is over 16
=========================  ==================================================

Content stream (executor to checksum and segmenter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====================================================
Signal                  Meaning
======================  =====================================================
``out_valid``           a group of content bytes, or a frame end
``out_ready``           taken
``out_data[63:0]``      up to 8 content bytes, byte 0 first
``out_count[3:0]``      number of bytes (0 to 8)
``out_end``             frame end, with no bytes
``out_status[3:0]``     with ``out_end``, status before the checksum test
``out_checksum[31:0]``  with ``out_end``, the frame's checksum
``out_has_checksum``    with ``out_end``
``out_tag[5:0]``        the frame's tag, with every transfer
``out_epoch[2:0]``      the frame's loss epoch, with every transfer
======================  =====================================================

Every group of a frame holds 8 bytes except the last group before its
frame end, which holds 1 to 8 bytes and carries zero in the bytes past
``out_count``. The segmenter writes each group to the output FIFO as one
word.

Output FIFO
~~~~~~~~~~~

Each engine has a 512 x 64 FIFO in two EBRs, written in ``core_clk`` and
read in ``tx_clk``. The segmenter writes content words behind a reserved
header slot, then writes the header into the slot and commits the
segment. Only committed words cross to ``tx_clk`` (Gray-coded committed
pointer), so the merge only ever sees whole segments. An abort drops the
uncommitted words.

================================  =============================================
Signal (``core_clk``)             Meaning
================================  =============================================
``wr_word_valid``                 append a content word to the open segment,
                                  never in the cycle of ``wr_close``
``wr_word[63:0]``                 content word
``wr_close``                      write ``wr_header`` into the slot and commit
``wr_header[63:0]``               segment header
``wr_abort``                      drop the open segment
``wr_room``                       room for a whole segment (130 words)
================================  =============================================

================================  =============================================
Signal (``tx_clk``)               Meaning
================================  =============================================
``rd_avail``                      at least one committed word
``rd_en``                         take the word at the head
``rd_data[63:0]``                 word at the head, valid while ``rd_avail``
================================  =============================================

Frame descriptor (dispatch to engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher sends a descriptor through an asynchronous FIFO of
sixteen entries per engine once the transfer's CRC word is checked.

==========  ====================================================
Field       Meaning
==========  ====================================================
tag         6 bits
length      14 bits, frame length in bytes
pages       six 4-bit page numbers in frame order, unused ones 15
status      4 bits, ``GOOD`` or a link status of the frame
epoch       3 bits
==========  ====================================================

A descriptor with a link status holds no pages. The engine ends its
frame with that status and no content.

Pages are handed back with one toggle bit per page. The dispatcher
flips ``alloc[p]`` when it takes page ``p``, and the engine flips
``free[p]`` when it gives it back. Page ``p`` is free in ``rx_clk`` while
``alloc[p]`` equals the synchronized ``free[p]``. Each bit changes at most
once per use of its page, so each crosses with its own two-flop
synchronizer.

Flow control
------------

Each flow-control pair shows one of three states.

=========  ===============================================================
State      Line
=========  ===============================================================
ready      high
pause      low
retrain    square wave of 160 ns period (80 ns high, 80 ns low)
=========  ===============================================================

A receiver of a flow-control pair treats low as pause at once. It treats
high as ready only after 320 ns without a transition, and three
transitions within 1 µs as retrain. The RX pair (device to controller)
shows ready while the device accepts transfers and some engine other than
the one receiving a transfer has six free pages and a free descriptor
slot. The TX pair (controller to device) shows ready while the
controller takes segments. The merge stops at the next segment boundary
after pause.

Loss, epoch and flush
---------------------

The link monitor in ``ctrl_clk`` keeps a 3-bit Gray-coded loss epoch. The
epoch is carried as that Gray code everywhere (``accept`` word, frame
descriptors, segment headers, engine and flush reports, ``STATUS``) and
is only ever compared for equality. A
link is lost on any of: RX PLL loss of lock, no ``rx_clk`` edge for 1 µs
seen by the clock monitor, RX alignment loss, TX PLL loss of lock, retrain
shown on the TX pair, and a write of 1 to the retrain bit of ``CONTROL``. On a loss the monitor does the following.

1. It steps the epoch and clears ``accept``, so the RX pair shows pause,
   or retrain while the receiver is not aligned. ``accept`` and the epoch
   cross into ``rx_clk`` together, as one word through a request and
   acknowledge handshake, and the dispatcher stamps each frame with the
   epoch that came with its ``accept``.
2. The dispatcher drops the transfer in reception and hands its pages
   back, also when its CRC word has already arrived, and discards every
   transfer that starts while ``accept`` is low.
3. Each engine drops every frame of an older epoch, the frame in decode
   and the queued ones, hands their pages back and reports the new epoch.
4. The merge takes the new epoch at once, finishes the segment it is
   sending and discards every segment of an older epoch.
5. Once the dispatcher has acknowledged the cleared ``accept`` (or
   ``rx_clk`` is absent) and a further 320 ns have passed, longer than
   the ready round trip, the monitor releases the flush for the epoch.
   Every transfer that the controller could still start on an old ready
   sample has then started. Once the TX pair shows ready, the merge sends
   one ``LINK_LOST`` last segment (length 0, first and last set, index 0)
   for every tag from 0 to 63, then reports the epoch as flushed.
6. When the flush and every engine have reached the epoch and the
   receiver is aligned, the monitor sets ``accept`` again.

A second loss during these steps steps the epoch again and the flush
starts over from tag 0. The controller ignores a ``LINK_LOST`` segment
for a tag that it does not hold open. The controller holds a tag open
from its start word. A ``LINK_LOST`` segment that arrives during the
transfer closes the tag, and the controller still sends the rest of the
transfer. Every tag that the controller held
open at a loss therefore gets exactly one ``LINK_LOST`` last segment and
no other segment after it, and every other frame gets exactly one last
segment.

Resets
------

Each reset acts on one domain or on part of one. The table gives what
happens to the frames in flight and which ports are held off. The
causes and the flops cleared are in the chapter "Clock and reset plan",
section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Frames in flight
     - Ports held off
   * - Device
     - All are lost without a segment. The controller must treat every
       open tag as ended.
     - Every port. The RX pair shows pause, the outbound lanes and
       forwarded clock stop, and register writes are ignored.
   * - RX gearing
     - A loss. The transfer in reception is dropped, every open frame
       ends ``LINK_LOST`` and its pages are handed back.
     - Start words, because ``accept`` is low and ``link_reset`` is set.
       The RX pair shows retrain.
   * - TX gearing
     - A loss. Every open frame ends ``LINK_LOST``. After a retrain on
       the TX pair the segment being sent leaves whole, because the reset
       waits until the merge is between segments. A TX PLL unlock cuts the
       segment being sent, and the merge never reports a cut segment, so
       a frame whose last segment was cut also ends ``LINK_LOST``.
     - The outbound link. The merge starts no segment during the reset
       and until 40 idle words in a row have followed it.
   * - TX domain
     - None, since it acts only before the first TX PLL lock after a
       device reset. Frames accepted meanwhile wait in the output FIFOs.
     - The outbound link and the read side of the output FIFOs. Frames
       are still accepted and decoded up to the FIFO room.
   * - Engine pipeline
     - After a watchdog, the head frame ends ``WATCHDOG`` and the frames
       behind it are issued again. After a new epoch, every frame of the
       engine is dropped.
     - The engine's job port. The frames behind it are issued again from
       the first cycle after the reset.

The watchdog counts ``core_clk`` cycles while a frame is active and its
output FIFO has room for a segment. Any descriptor taken or content word
produced restarts it. It expires when the count reaches the limit in
``WATCHDOG_LIMIT`` (65,536 cycles, 874 µs, after a device reset). The
segment that was open is dropped and the frame ends with an empty
``WATCHDOG`` last segment whose index follows the segments already sent.
Its first bit is set only when no segment was sent, so the controller
always sees an unbroken index sequence. The content of the earlier
segments is the frame's correct content.

A limit written to ``WATCHDOG_LIMIT`` reaches each engine through a
toggle and is taken within four ``core_clk`` cycles. The register holds
at least 32,768 cycles, more than any frame that the controller may send
is active (chapter "Specification", section "Watchdog limit"). A frame
that the watchdog has already ended is held to the reset limit while its
last segment is formed, so even a limit below the minimum, which the
top-level testbench reaches by forcing off the register's clamp, ends
each frame once and lets its last segment out.

After any outbound gearing reset the merge sends idle words and starts
nothing, not even a ``LINK_LOST`` segment, until 40 idle words in a row
(320 ns) have left. A TX PLL unlock stops ``tx_clk`` in the middle of a
segment. When the clock returns, the merge sends the rest of that segment
while the gearing is still in reset, so those words never reach the
lanes. The idle words that follow give
the controller time to align on the restarted lanes before the flush.

The transfer events between the dispatcher and the in-flight table wait
in registers of the dispatcher until the queue takes them, and a
transfer is opened only when both of its events have a place, so no
event is lost (chapter "Specification", section "Links").

Reset tests
~~~~~~~~~~~

Each reset is tested alone, in mid-traffic, and with an access on the
first opportunity after it ends. Monitors bound into the design fail the
run when a port accepts a transfer while the logic behind it is in
reset: a job taken during ``pipe_rst``, a transfer opened or an engine
written during or one cycle after a receiver reset, a segment started
during ``tx_gear_rst``. Every scenario below passed at the commit named
in the run record "Resets and error paths, first run".

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Scenario
     - What is checked
   * - Device
     - ``reset_alone``, ``resets``
     - A register read begun as ``reset_n`` rises returns ``ID``. A
       transfer started on the first ready sample decodes. In
       mid-traffic, the frames after the reset decode.
   * - RX gearing
     - ``reset_alone``, ``resets``, ``clock_loss``
     - The forwarded clock stopped for 3 µs at idle and in mid-transfer.
       The first transfer after the receiver reset starts on the first
       ready sample. Open tags end ``LINK_LOST``.
   * - TX gearing
     - ``reset_alone``, ``retrain``, ``tx_unlock``
     - Retrain at idle, at a segment boundary and inside a segment. TX
       PLL unlock at idle and while a frame is being sent, with the
       system PLL locked throughout (``STATUS`` with the epoch field at 3,
       the Gray code of two steps, and two ``LINK_LOSSES``).
   * - TX domain
     - ``reset_alone``
     - The TX PLL held unlocked for 12 µs past a device reset while three
       frames decode. The merge takes the first waiting segment in the
       first ``tx_clk`` cycle after the reset ends.
   * - Engine pipeline
     - ``reset_alone``, ``watchdog``, ``counters``
     - A watchdog on one frame at 16 cycles, four frames back to back
       (each one issued again in the first cycle after the reset), and a
       watchdog at 300 cycles after one whole segment has left, whose last
       segment carries index 1. ``WATCHDOGS`` counts each expiry.

The TX PLL unlock is made by the testbench as a 3 ns phase step of the
board reference every microsecond. The PLL model drops its lock when one
phase detector period is off by more than a tenth, a rule of the model
and not a figure from the vendor. The TX PLL compares every 20 ns and
sees a 15% error, while the system PLL compares every 40 ns, sees 7.5%
and stays locked, so ``ctrl_clk`` and ``core_clk`` keep running.

Engine composition
------------------

Every control flop of a unit is reset by its domain's active-high
``rst``, asserted asynchronously and released synchronously
(``always_ff @(posedge clk or posedge rst)``). Data flops and memories
have no reset. The engine is built from the following modules, all in
``core_clk`` unless marked.

==================  ======================================================================
Module              Ports (besides ``clk`` and ``rst``)
==================  ======================================================================
``hdr_stage``       frame job in (``frame_desc_t job``, ``job_valid``, ``job_ready``);
                    frame buffer client (``fb_req``, ``fb_addr``, ``fb_gnt``,
                    ``fb_rvalid``, ``fb_rdata``); descriptor out (``block_desc_t desc``,
                    ``desc_valid``, ``desc_ready``); Huffman and FSE table write ports
                    (outputs, with ``huf_free`` and ``fse_free`` in)
``huf_decoder``     descriptor in (``desc``, ``desc_valid``, ``desc_ready``); four frame
                    buffer clients (arrays of four); Huffman table write port (inputs);
                    literal stream out
``fse_decoder``     descriptor in; one frame buffer client; FSE table write ports
                    (inputs); sequence stream out
``executor``        descriptor in; literal stream in; sequence stream in; content
                    stream out
``segmenter``       content stream in; output FIFO write port out. Holds the XXH64
                    checksum and sets ``GOOD``, ``UNCHECKED`` or ``CHECKSUM``
``out_fifo``        write port (``wr_clk``, ``wr_rst``); read port (``rd_clk``,
                    ``rd_rst``)
``frame_buffer``    write port in ``rx_clk`` (``wr_en``, ``wr_addr``, ``wr_data``); six
                    read clients
``engine``          the above, the descriptor FIFO from the dispatcher, page toggles,
                    epoch abort and watchdog
==================  ======================================================================

Table write ports use the signal names of the table above
(``huf_sym_we``, ``huf_sym_addr``, ``huf_sym_data``, ``huf_max_bits``,
``huf_start[1:11]``, ``huf_rank[1:11]``, ``huf_commit``, ``huf_free``, and
``fse_we[2:0]``, ``fse_state[3]``, ``fse_symbol[3]``, ``fse_bits[3]``,
``fse_base[3]``, ``fse_log[3]``, ``fse_commit[2:0]``, ``fse_free[2:0]``).
Frame buffer clients use ``fb_req``, ``fb_addr``, ``fb_gnt``, ``fb_rvalid``
and ``fb_rdata``.
