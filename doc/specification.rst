Specification
=============

The device decodes Zstandard frames (RFC 8878) on the read path of the
controller. It is an LFE5U-85F, speed grade 7, in the CABGA554 package.
Frames arrive over an 8-lane LVDS link, each frame is decoded by one of
three identical engines at 75 MHz, and the content returns over a 16-lane
LVDS link as tagged segments. An SPI port gives access to status,
counters and the error log.

Data flow
---------

The controller sends each frame as one transfer on the inbound link. The
receive side sits in the left banks. ``rx_phy`` deserializes the eight
lanes, ``rx_align`` aligns bits, words and lanes on the idle pattern,
``rx_framer`` checks the start word and the transfer CRC, and
``rx_dispatch`` writes the frame into free pages of the engine with the
most free pages. Once the CRC word has been checked, the dispatcher sends
the engine a frame descriptor.

Each engine is a two-stage pipeline. The header stage parses the frame and
block headers and builds the Huffman and FSE tables of the next block
while the decode stage decodes the current block. The decode stage writes
the content as segments of up to 1 KB into the engine's output FIFO. The
merge (``tx_merge``) takes whole segments from the three FIFOs in
round-robin order and sends them through ``tx_phy`` in the right banks.

The control domain holds the link monitor (``ctrl_link_monitor``), which
detects link loss and runs the loss epoch and flush, the in-flight table
of tags (``ctrl_inflight``), the SPI slave (``ctrl_spi``), the
registers (``ctrl_registers``) and the configuration flash controller
(``ctrl_flash``). The top module is ``zstd_offload_top``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Part
     - Modules
     - Clock
     - Function
   * - inbound link
     - ``rx_phy``, ``rx_align``, ``rx_framer``, ``rx_dispatch``
     - ``rx_clk``
     - gearing, alignment, framing, dispatch
   * - engine (three)
     - ``engine``
     - ``core_clk``
     - frame buffer, header stage, decode stage, output FIFO write side
   * - outbound link
     - ``tx_merge``, ``tx_flow``, ``tx_phy``
     - ``tx_clk``
     - segment merge, TX pair, gearing
   * - control
     - ``ctrl_link_monitor``, ``ctrl_inflight``, ``ctrl_spi``,
       ``ctrl_registers``, ``ctrl_flash``
     - ``ctrl_clk``
     - loss and flush, tags, counters, error log, register port,
       configuration flash
   * - clocks
     - ``clocks``
     - none
     - three PLLs

Clocks and resets
-----------------

The inbound link runs on ``rx_clk`` (125 MHz) and its edge clock
``rx_eclk`` (250 MHz), the outbound link on ``tx_clk`` (125 MHz) and
``tx_eclk`` (250 MHz), the engines on ``core_clk`` (75 MHz) and the
control domain on ``ctrl_clk`` (50 MHz). All six are asynchronous to each
other. Each domain has its own reset, and the reset of one domain alone
changes frames in flight only as stated in the chapter "Link and engine
formats", section "Resets". The PLL settings, the resets and every clock
crossing are in the chapter "Clock and reset plan".

Links
-----

Both links carry 4 bits per lane per word clock, so the inbound word is 32
bits at 125 MHz (500 MB/s) and the outbound word is 64 bits at 125 MHz
(1,000 MB/s). Idle words carry a training pattern on which the receiver
aligns at any time. An inbound transfer is a start word (tag, length and a
CRC-8), the frame padded to whole words and to at least 30 data words, and
a CRC-32 word. An outbound frame is a series of segments, each a header
word, up to 128 content words and a CRC word, and its last segment carries
the frame status.

A flow-control pair runs against each link and shows ready, pause or
retrain. The device shows ready on the RX pair while it accepts transfers
and some engine other than the one receiving has six free pages and a
free descriptor slot. A transfer then always finds room, because the ready
round trip is shorter than a minimum transfer (chapter "Interface",
section "Timing budgets"). An engine's full flag shows a descriptor push
five ``rx_clk`` cycles late, after the receive bus, the FIFO's write
pointer and the return stages. Until then the engine counts as having no
free slot, as does the engine of the transfer in reception, both for ready
and for the engine choice, so no descriptor can meet a full FIFO.

The dispatcher reports the start and the end of every transfer to the
in-flight table through a queue of 16 entries in ``ctrl_clk``. Each event
first waits in a register of its own in ``rx_dispatch``, one for start
events and one for end events, and leaves it only when the queue is not
full. A transfer is opened only while the start register is free and the
end register is free or is being emptied in that cycle, and only one
transfer is in reception at a time, so both events of every opened
transfer always have a place and no event can be lost, whatever the
reader does. A start word that finds no place is refused like one that
finds no free descriptor slot. It takes the alignment-loss path, so the
transfer is never accepted and owes no event. Ready falls while the queue
is full. The in-flight table takes an event in every ``ctrl_clk`` cycle
before any other work, and events arrive at most two in 33 ``rx_clk``
cycles, so in operation the queue holds a few events and no start is
refused (the ``counters`` scenario of the top-level testbench records the
level).

On a link loss the link monitor steps the loss epoch, every unit drops
the frames of the older epoch, and the merge sends one ``LINK_LOST`` last
segment for each of the 64 tags before ready is shown again. Each tag that
the controller holds open therefore gets exactly one last segment. The
word formats, statuses, flow-control states and the loss sequence are
specified in the chapter "Link and engine formats", and the models that
check the frame life cycle in the chapter "Protocol models".

Engine
------

The module of each part and its ports are listed in the chapter "Link and
engine formats", section "Engine composition". Every interface between the
parts is a valid and ready stream in ``core_clk``.

Frame buffer
~~~~~~~~~~~~

The frame buffer (``frame_buffer``) holds twelve pages of 2 KB, one
DP16KD each (512 words of 32 bits). A frame of ``L`` bytes takes
``ceil(L / 2048)`` pages in any order, so a largest frame (12,288 bytes)
takes six. The write port is in ``rx_clk``. The read port serves six
clients (the header stage, four Huffman streams and the sequence reader)
through a round-robin arbiter (``fb_arbiter``) and returns data two cycles
after the grant. A page is handed back by a toggle when the frame that
holds it ends or is dropped.

``engine_control`` takes descriptors from the dispatcher through a
16-entry asynchronous FIFO, keeps a record of up to 16 issued frames that
have not ended, runs the watchdog and drops frames of an older epoch.

Header stage and table builders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hdr_stage`` reads the frame through ``hdr_reader`` (a two-word window
with a byte view for headers and an 11-bit view for table descriptions).
It parses the frame header, each block header and the literals and
sequences section headers, and it sends one descriptor stream to the
three decode units through ``desc_queue`` (four entries). The number of
bits that a parsing state consumes, and the condition it waits for, are
registered when the state is entered, so the reader's pointer and
position sums start from registers and only the final select waits for
the reader's byte count and the count decoder's long-code bit. The
count decoder forms its short-code compare a cycle ahead, from the bits
that the stage registers as its window, so the long-code bit leaves a
register. The bytes left in the frame and in the block, which the
parsing states test, are registered from the reader's next byte
position.

The frame header sets the block size limit, which is the smaller of the
window size and 128 KB. A single-segment frame has a window of its
content size. A block whose size field or literals regenerated size is
over the limit ends the frame with ``FORMAT`` (chapter "Link and engine
formats", section "Error order"). Because every match is at least three
bytes, a compressed block whose literals regenerated size plus three
times its sequence count is over the limit also ends the frame with
``FORMAT``. The stage tests this in its block check state, with the
other ``FORMAT`` checks of the block and ahead of the ``CONTENT_SIZE``
check, and the reference model makes the same test after the sequence
count. A block that only its matches carry past the limit is left to
the executor, which receives the limit (``block_limit``) in the frame
start descriptor and compares the block's whole decoded size with it (see
"Executor and window"). The 16 KB
content limit is applied to the content produced, in the decode stage.

Three FSE builders (``hdr_fse_build``) for literal lengths, match lengths
and offsets run side by side, each with its own spread memory, count list
and table write port. One count decoder (``hdr_ncount``) serves the three
sequence table descriptions and the Huffman weight description in turn.
A builder loads the normalized counts (or the predefined distribution)
and writes a symbol of count -1 straight to its state at the top of the
spread memory. It then spreads the other symbols and writes the table at
one state a cycle in state order. The literal and match length tables
spread from both ends of the symbol list, the offset table from one end
only. Literal and match length tables have an accuracy log of up to 9,
offset tables up to 8. The Huffman builder (``hdr_huf_build``) decodes
direct or FSE-compressed weights, keeps the count and the next rank of
each weight in distributed RAM, and writes the canonical table. A table
is written into the set that the current block does not use, only after
the block has passed every header check, and is committed ahead of the
descriptor of the block that uses it.

The weight decoding table of an FSE-compressed tree description has no
builder of its own. The offset builder builds it first, from the counts
that the count decoder reads for the Huffman builder, and writes its
entries into the Huffman builder's decoding table (64 entries of symbol,
bits and baseline, in distributed RAM) instead of the offset table port.
The offset table description of the same block is not started until
that table is written, and the stage waits in its table state for it.
The offset builder takes logs up to 8, so the Huffman builder tests the
weights' accuracy log itself as it reads the description and ends the
block with ``FORMAT`` above 6, before the count decoder starts. A larger
table would overwrite the 64 entries and could leave a wrong tree that
passes every later check (case ``corrupt_huffman_log``).
The literal and match length builders are not affected. A block with
compressed weights and a new offset table can therefore take up to about
140 cycles more (the weight spread and write-out at log 6), and no other
block changes.

Every scratch memory is an ``hdr_scratch_ram``, whose parameters select
block or distributed RAM and the ports in use. The stage uses 7 DP16KD:
the three spread memories, the count lists of the literal and match
length builders, the captured tree description and the decoded weights.
The offset count list, the weight decoding table, the Huffman builder's
count and rank memories and the reader's word FIFO are in distributed
RAM.

Packed alone at commit 378de02, the unit takes 6,176 TRELLIS_COMB, 2,187
TRELLIS_FF and 37 TRELLIS_RAMW, against a budget of 3,500 TRELLIS_COMB.
``make hdr-area`` reports the size of each instance, where logic cells
are LUT4 plus two for each CCU2C with the hierarchy kept. The figures
below come from that target at the same commit (run record "Header stage
out of context, second round"). The packer adds about 250 cells to their
sum.

=========================================  ===========  ======
Instance                                   Logic cells  DP16KD
=========================================  ===========  ======
``hdr_stage`` own logic                    2,139        0
``huffman`` (``hdr_huf_build``)            1,167        2
``literal_length_table``                   570          2
``match_length_table``                     571          2
``offset_table`` with its count list       488          1
``reader`` (``hdr_reader``)                530          0
``counts`` (``hdr_ncount``)                458          0
=========================================  ===========  ======

Out of context at a 100 MHz constraint the unit reaches 96.26, 96.80
and 95.83 MHz on seeds 1, 2 and 3 at the same commit, in the same run
record, so the 100 MHz target is missed. The longest
block of the short test cases takes 1,105 cycles (block 1 of case
``mixed_4k``). A full-size block with new tables of log 9, 8 and 9 and a
256-symbol Huffman tree takes 1,156 to 1,158 cycles in the rate frame
``table_blocks_long_16k``, whose length tables cover every code. Both
figures hold with every frame buffer request granted and no descriptor
stall, and both are within the budget of 1,700 cycles (see "Latency").

Huffman decoder
~~~~~~~~~~~~~~~

``huf_decoder`` runs four streams (``huf_stream``). Each stream looks up
one table entry a cycle, indexed by the next K bits of its stream, where
K = min(11, 2L) and L is the block's ``huf_max_bits``. One-bit codes are
the exception and take K = 4, the narrowest index that the stream and the
fill are built for. An entry holds one symbol, or two when both codes
fit in K bits, and the bits that it uses. The index forms the low K bits
of an 11-bit address and the bits above it are zero, so a table has 2^K
entries. Indexing by 2L lets flat alphabets pair, for example sixteen
4-bit codes under an 8-bit index.

An entry is kept in three parts. Its total length and the length of its
second code (zero for one symbol) are in two step RAMs (``huf_step_ram``)
of the stream's own. Each is 4096 x 4 and holds both table sets, with the
set as the top address bit, and is written a row of four entries at a
time and read one entry a cycle. The total length is read with the loop
address, and the second length a cycle later with the symbols, from a
registered copy of it. The symbols (16 bits) are in two copies for
each set, each two halves of 1024 x 16 (``huf_table_ram``). Streams 0 and
1 read copy 0 on ports a and b, and streams 2 and 3 read copy 1.

The length RAM's address register is the stream's loop register. A 22-bit
look register holds the stream from K + 10 bits above the decode position
downwards, so that the K index bits at the position end at bit 11. In a
cycle that decodes, the total length at the RAM output shifts the look
register left and brings in 11 tail bits below it. The tail bits are cut
from the stream words at the read position, which runs K + 11 bits ahead
of the decode position, so they depend on registers only. The top 11 bits
of the shifted register, with the bits above the index cleared, are the
next address, and they go to the address pins without a register of their
own. The loop is therefore the DP16KD clock to out and one 12-way length
select. The select is mapped by hand (``huf_length_select``) into an
8-way select in two slices, a 4-way select in one slice and a LUT4 that
picks between them and applies the index mask, because the LUT mapper
gave five levels with a route between each. The low half of the look
register and the byte and bit selects of the tail are mapped the same way
(``huf_pick8``). The length also moves the read position through a 6-bit
adder. That adder is mapped by hand into CCU2C cells whose LUTs choose
between the length and the fixed advances of priming and raw steps, with
the length on the fastest input, so the RAM output drives the carry chain
directly. The LUT mapper put two LUT levels in front of the chain, which
made this the longest path of the unit on most seeds.

A job first gives the look register two fixed shifts, K bits and then 11,
while the RAM output is held at zero. A length of zero never comes from
an entry, so the select's choice for it carries these fixed shifts, the
8-bit step of a raw share, which runs as an 8-bit index, and otherwise
the register unshifted, which gives the first lookup its index. The
length RAM is read only in a cycle that decodes, so a stalled stream
keeps its entry. The symbols are read one cycle later with the same address and are
registered before they are placed in a row.

A pair looked up with one symbol of the share left gives only its first
code. The read position still moves by both codes, and the end position
of the exact-consumption check is moved by the length of the second code
instead, a cycle after the decode. The pair flag is known a cycle after
the decode and reaches the symbol count a cycle later again, so a stream
decodes at full rate while at least three symbols are left after every
decode in flight, and near the end of a share it waits until the count is
exact, one decode every other cycle.

Each stream writes up to two symbols a cycle into rows of 8 bytes of its
own 4 KB FIFO (``huf_row_fifo``, 512 rows with their byte count and a
last-row flag). A pair that fills the last byte of a row puts its second
symbol into the next row one cycle later. The four FIFOs form the 16 KB
literal buffer, and ``huf_reader`` hands the literals to the executor in
stream order, up to 8 bytes a cycle. A row read from a FIFO lands in a
register before it joins the reader's five-row queue, so the block RAM
output does not reach ``lit_avail``. The last row of a share withdraws
the read issued behind it, and the FIFO steps its read pointer back one
cycle later.

The decoder fills a committed table itself (``huf_table_fill``). The
sorted symbol list of the table write port is kept in two block RAMs,
copies whose word j holds the symbols of ranks j and j + 1. Each symbol
is written into two words of each copy through the two ports, as the low
byte of its own word and the high byte of the word below. At the commit
the fill takes ``huf_max_bits``, ``huf_start`` and ``huf_rank``, derives
the first code and rank offset of each code length, and then writes the
2^(K-2) rows of four consecutive indices that the table uses, one row a
cycle, into both symbol copies and the step RAMs of the idle set. Rows
above them keep whatever an earlier table wrote, which no stream can
address. The four indices of a row share their first code unless it is
10 or 11 bits long, and the symbols that a row needs beyond that code
have consecutive ranks, so one read of each copy gives the four ranks
that end at the row's last index and the spare port gives the row's other
symbol. The first write comes 19 cycles after the commit and the last
18 + 2^(K-2) cycles after it, and the fill is done one cycle later.

=====  ====  ===================  ===========================
K      Rows  Last write (cycles)  Commit to done (cycles)
=====  ====  ===================  ===========================
4      4     22                   23
6      16    34                   35
8      64    82                   83
10     256   274                  275
11     512   530                  531
=====  ====  ===================  ===========================

These are the figures that ``make tb-unit-huf`` prints for every fill at
commit 45b6c98. The fill runs while the streams decode the previous
block, so it delays only a block that finds its table still being
filled, such as the first block of a frame or a block that follows a
short one. A fill of two
entries a row (commit 4d7a58b) took 1,043 cycles at K = 11, longer than
an engine's frame period of 731 cycles in the 4 KB frames of
``literals_11bit_4k``, whose line fell from 100% to 83.64%, so the fill
writes four entries a row again with the list kept in block RAM (run
record "Huffman decoder, area, run 3").

``huf_free`` is low from the commit until the decoder has switched to the
new set, and a block whose table set is still being filled is not
dispatched. The switch itself follows the chapter "Link and engine
formats", section "Table write ports".

==========================  ===========================================  =======
Memory                      Organization                                 DP16KD
==========================  ===========================================  =======
step RAMs                   4 streams x 2 (length, second length),       8
                            4096 x 4, both sets
symbol copies               2 sets x 2 copies x 2 halves, 1024 x 16,     8
                            both ports
literal FIFOs               4 x 512 x 72                                 8
symbol list                 2 copies of 256 words of two symbols         2
==========================  ===========================================  =======

Out of context at a 100 MHz constraint, commit aab455a gave the figures
below (run record "Huffman decoder, out of context, run 3"), at 7,615
TRELLIS_COMB, 3,589 TRELLIS_FF and 26 DP16KD on every seed. The 100 MHz
target is met on every seed, with 0.38 to 0.74 ns to spare, and the
budget of 3,500 TRELLIS_COMB is missed. Before the loop was rebuilt
commit bb984c3 gave 78.58 to 80.48 MHz at 7,805.

==========  =============  =================================================
Seed        Fmax (MHz)     Worst path
==========  =============  =================================================
1           105.06         second-code step RAM to ``symbol_last``
2           104.48         table fill ``top_rank`` carry to ``d_top_rank``
3           105.82         table fill ``b_shift`` to ``c_fits``
4           107.97         table fill ``a_fits`` to ``b_rank``
5           103.98         reader ``offset_next`` to ``lit_avail``
==========  =============  =================================================

With the hierarchy kept, the four streams take 3,945 logic cells (LUT4
plus two for each CCU2C), the fill 1,443, the reader 771, the literal
FIFOs 288 and the block split and completion 669 (run record "Huffman
decoder, area, run 3").

FSE sequence decoder
~~~~~~~~~~~~~~~~~~~~

``fse_decoder`` decodes at most one sequence a cycle. ``fse_fetch`` reads
the sequence bitstream backwards from the frame buffer into a word queue,
and the decoder cuts a 26-bit window from the three words it holds with
an 8-way byte select and an 8-way bit select of the pointer. Lane 1 of
the sequence stream is held at zero.

Each table (``fse_table``) is kept twice. Tables of accuracy log 6 or
less (``LENGTH_FAST_LOG`` and ``OFFSET_FAST_LOG``) are read from
distributed RAM in the cycle of their state. Every table is also held in
block RAM rows (two DP16KD each for literal and match lengths, one for
offsets), which give the decoded values and the entries of larger tables.
A row arrives one cycle after its state is known, because a DP16KD takes
5.05 ns from clock to data out. Each entry carries the extra-bit count of
its code, and an offset entry also carries its span (extra bits plus
state bits).

A sequence is read in steps. The first step takes the offset extra bits.
A length code with extra bits takes a step of its own, and the last step
takes the state bits of the three tables. A length state is quiet when it
reads no state bits and its code has no extra bits (an RLE table, for
example). When both length states are quiet, the first step also takes
the offset state bits, whose end is given by the stored span.

===========================================  ======================================
Path                                         Cycles a sequence
===========================================  ======================================
both length states quiet, every table of     1
log 6 or less
both length states quiet, a table above      2
log 6
otherwise, every table of log 6 or less      2, plus 1 for each length code with
                                             extra bits
otherwise, a table above log 6               3, plus 1 for each length code with
                                             extra bits
===========================================  ======================================

The table logs are those of the current block. The last sequence of a
block reads no state bits and can take one cycle less. On the general
test cases the rule gives the cycles that the FSE decoder's unit
testbench counts to within 4 cycles a block (``content_limit``, 599
sequences in 1,905 cycles derived and 1,901 measured, and ``mixed_4k``,
``sequences_fse`` and ``sequences_predefined``, all run by hand with the
``docs-measure`` build of f57adfb). An offset code
above 16 is a format error. The decoder clips its extra bits and flags
the block, and only the flag is defined for such a block.

A decoder that completes every sequence in one cycle on offset tables up
to log 8 and on predefined length tables was built (commit 83f6739). It
keeps the offset table in 32 distributed-RAM banks interleaved by the low
five state bits, cuts an 80-bit window and sums the next field ends as
the entries are read. Every rate family then ran at 1.00 sequence a
cycle, but the decoder alone reached only 57.34 to 60.67 MHz over three
seeds at 6,299 TRELLIS_COMB, because the bit select, the OR, the offset
table read and the sum of the next ends lie in one loop (run record "FSE
decoder out of context, one sequence a cycle on every table log"). With
it the whole design packed to 93,917 logic cells, 112% of the device
(run record "Whole-design pack with the one-cycle FSE decoder"). It cannot close at
the 75 MHz core clock, so the product keeps the decoder described above,
and the rates of the slower paths are listed as missed in the README.

Two later one-cycle forms are kept beside the product with table modules
of their own (commit db5439f), and ``make tb-unit-fse-forms`` runs the
unit testbench on both. ``fse_banked_decoder`` keeps the offset table a
second time in 32 distributed-RAM banks of one row for each top three
state bits. A baseline is a multiple of two to its state width, so a
state of at most five bits lies in the row of its baseline, which is
read from a register, and the state bits only steer the bank select. A
wider state is read from its row in a second cycle. ``fse_row_decoder``
reads the offset table only from its row, whose address register is the
state register, and stores the mask of the state bits in place of the
code, so every offset state takes one cycle. In both, the length entries
are taken in the offset step after an update, and a block takes two
cycles more than its sequences.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cycles a sequence
     - Product
     - Banked
     - Row
   * - RLE length tables, offset table of log 6 or less
     - 1
     - 1
     - 1
   * - RLE length tables, offset table of log 7 or 8
     - 2
     - 1, or 2 on a state of 6 bits or more
     - 1
   * - predefined or FSE length tables, plus 1 for each length code
       with extra bits
     - 2, or 3 with a table above log 6
     - 2, or 3 after a wider offset state
     - 2, or 3 with a length table above log 6
   * - worst offset family (``of_worst_order``, 4 KB)
     - 0.50
     - 0.815
     - 0.999
   * - TRELLIS_COMB
     - 3,356
     - 4,433
     - 4,534
   * - Fmax alone, seeds 1 to 3 (MHz)
     - 83.62 to 87.36
     - 75.09 to 83.58
     - 59.40 to 62.20
   * - Commit
     - 785c738
     - db5439f
     - db5439f

Where the offset counts follow the code frequencies, states of six bits
or more take at most 21.9% of the sequences (see "Pair rule and the
worst order"), so the banked form decodes every offset family at about
0.82 a cycle or more (0.815 on ``of_worst_order``). A 16 KB first block
with a new Huffman table needs 0.852 with the header stage at its budget
(see "Latency", commit d336cb8, run records "Latency derivation, run 1"
and "run 2"), which the banked form misses and only the row form, at
0.999, meets. Both forms meet the 0.785 needed with the header stage at
its measured 1,158 cycles. With either form every offset family and
``table_blocks_16k`` leave their 16 KB block within 120 µs, at most
after 100.9 µs (run records "FSE decoder out of context, form 9: offset
successors in banks" and "FSE decoder out of context, form 10: the
offset row as the loop register"). Neither form reaches
the product's worst seed of 83.62 MHz, because the loop holds the field
select, the 32-way bank select and the register input select, or a block
RAM read of 4.85 ns, so the product keeps the decoder described above.

Executor and window
~~~~~~~~~~~~~~~~~~~

The executor (``executor`` in ``exec_top.sv``, with ``exec_intake`` and
``exec_window``) takes one sequence a cycle and copies literals and matches into the
16 KB window in rows of 8 bytes. The intake registers each sequence,
resolves repeat offsets in the next cycle and checks the offset against
the content produced and the literal count in a third step. A plan step
then copies into the next 8 positions either literals, or a match, or the
last literals of a sequence followed by the start of its match. A read
step and a write step follow. The write step picks each source byte from
the literals, the window or the two history rows of the newest 16 bytes,
and rotates the picked row onto the destination banks by the low three
bits of the copy distance. The read step turns the literals so that the
same rotation places them.

The match part of a step is governed by two figures that are kept apart.
The copy distance starts at the sequence's offset, and a match byte is
read at its destination position minus that distance. The step length
d starts at the offset limited to 8. A match step copies min(r, d)
bytes, where r is the number of bytes left in the sequence, so no byte
is read in the step that writes it. After a match step that copies d bytes while d is below 8,
both figures double, d limited to 8 and the distance not, because the
newest 2d bytes then repeat at the old distance. An offset of 3 is
therefore copied at distances 3, 6 and 12 with step lengths 3, 6 and 8,
and an offset of 12 keeps distance 12 and step length 8.

A plan step joins literals and match when every literal left in the
sequence is offered (``lit_avail``) and there are fewer of them than d.
The joined step copies min(r, d) bytes, literals first. Fewer than d of
them are match bytes, so the pattern does not yet repeat at twice the
distance, and the distance and d are held after a joined step. They
double only after the next match step. For example, after content ending
``ABCDEF``, one literal ``X`` with a 6-byte match at offset 3 gives
``XEF`` in the joined step, ``XEF`` at distance 3 in the next step and
``X`` at distance 6 in the last (``XEFXEFX``). Doubling after the joined
step would read ``DEFX`` at distance 6 and give ``XEFDEFX``. Literals
that reach d, or that are offered in pieces, are copied in literal steps
of up to 8 bytes until fewer than d are left and all of them are
offered.

A sequence of L literals, all offered, and an M-byte match, with L below
d, therefore takes one cycle when L + M is at most d. A longer one takes
the joined step and then the match steps for the L + M - d bytes left,
starting from the offset's distance. Copied apart, it would take a
literal step and then match steps for all M bytes, whose distance
doubles one step sooner. The joined form is never slower, but it saves a
cycle only when the bytes left after it need fewer match steps than the
whole match does. At offsets of 8 or more it takes ceil((L + M) / 8)
cycles against 1 + ceil(M / 8) apart, so 2 literals with a 7-byte match
and 1 literal with an 8-byte match at offset 12 take two cycles either
way. At offset 3, one literal with a 6-byte match takes three cycles
either way (3, 3 and 1 bytes against 1, 3 and 3).
Each sequence of ``literal_matches_16k`` (one literal and a 3-byte match
at offset 4) takes one cycle, and that frame's whole block leaves after
76.0 µs instead of 130.6 µs (commit 404c305, run record "Executor with
literals and match in one step, run 4"). Offered every literal at once,
the executor takes 866 plan steps on the 199 sequences of case
``overlaps_after_literals``, 143 of which join, exactly as this rule
gives, and the rule gives 956 with every sequence copied apart (commit
01a2ae8, run record "Executor joined step on overlapped matches, run
8").

The executor takes its literals from a literal buffer (``lit_buffer``)
between it and the Huffman reader. The buffer holds a line of up to 16
bytes. Its first 8 bytes and their count are registers, which drive
``lit_data`` and ``lit_avail``, and the rest of the line holds bytes only
while those 8 are full. While the rest is empty the buffer takes the
reader's whole offer, so its take depends only on its own flag and the
reader's registered offer, and 8 literals a cycle can enter and leave
together. ``lit_block_done`` and ``lit_error`` pass through one flop
each. The executor's take is the smaller of ``lit_avail`` and the
registered count of literals left (at most 8), with the literal test and
the output queue room held in registers, and it ends in the buffer's next
line. Neither unit's logic therefore reaches the other's. The buffer
delays the literals by one cycle, so each frame of ``literals_4bit_4k``,
``literals_11bit_4k`` and ``literal_matches_16k`` leaves 8 to 16 ns later,
and the line occupancy of the literal families is unchanged. It uses 631
LUT4, 102 PFUMX and 139 flip-flops an engine. Placed with the reader and
the executor (``make exec-ooc-literal-path``), the literal path reaches
99.42, 98.60 and 104.59 MHz on seeds 1 to 3 (commit 2ce9868). The worst
path of seed 2 runs from the executor's literal count through its take
into the buffer's head, and the others lie inside the executor or the
reader. With the units of 836129e the path reached 102.20, 93.71 and
97.06 MHz, against 89.10, 91.52 and 89.09 MHz without the buffer (run
record "Literal buffer, run 1").

The intake holds every compressed block to the block size limit and to
the frame's content size field. On the frame start descriptor it keeps
the smaller of the descriptor's ``block_limit`` and its content size
field, if the frame has one. When it takes a block's descriptor it sets a
bound at the block's first content position plus that figure, and when
the block's end marker reaches its third step it compares the block's
decoded end (the first position, the literal count and every match
length) with the bound. A block past the bound ends the frame
``FORMAT``, which ranks above the 16 KB content check of the same block
(chapter "Link and engine formats", section "Error order"). A block of a
windowed frame that passes its window but not its content size field is
caught by the limit (case ``corrupt_block_matches_over_window``), and one
that passes only its content size field is caught by the field (case
``corrupt_size_field``). With the limit in the bound the executor uses
3,149 TRELLIS_COMB against 3,124 before and reaches 109.40, 109.69 and
103.07 MHz alone on seeds 1 to 3 (commit fa294a8, run record "Executor
block size limit, run 7").

The window is eight DP16KD in 2048 x 9 mode, one byte and its parity bit
each. Every bank has its own address and write enable, so any 8
consecutive bytes are written or read in one cycle. A window read sees
only bytes planned three or more cycles earlier, which is why source
bytes within 16 bytes of their destination come from the history rows. A
parity error on any read ends the frame ``PARITY``. The frame's last row
is padded with zero bytes.

An executor that takes both sequence lanes and copies a finishing match
together with the next sequence's match in one cycle, with the window in
1024 x 18 mode and a 32-byte register file, was built (commit 314da23).
Offered two sequences every cycle it ran the 4 KB minimum-length-match
rate cases at 4.43 to 5.45 bytes a cycle, but it used 5,156 TRELLIS_COMB
against the budget of 3,500 and reached 91.09 to 94.48 MHz alone (run
record "Executor with two sequences a cycle, run 2"). The FSE decoder
delivers at most one sequence a cycle, so the two-lane executor cannot
raise the rate, and its 2,217 extra cells an engine would not fit the
device. The product keeps the executor described above.

Checksum and segmenter
~~~~~~~~~~~~~~~~~~~~~~

The segmenter (``segmenter``) writes each 8-byte content group to the
output FIFO as one word, in segments of 1,024 bytes, and closes the frame
with its last segment. It holds the XXH64 unit (``xxh64``), which runs
four lanes with each lane round over four cycles. The multiply by
PRIME64_2 of the stripe words and every multiply of the finish share the
input multiplier, and the lane multiplier serves the rounds. Each 64 x 64
multiply (``xxh64_mul``) keeps the ten 16-bit partial products that reach
the low 64 bits, so an engine uses 20 MULT18X18D. The segmenter compares
the low 32 bits of the digest with the frame checksum and sets ``GOOD``,
``UNCHECKED`` or ``CHECKSUM``.

The finish waits for the last stripe's rounds, then adds the rotated
lanes in four cycles. In the same four cycles it sends the lanes through
the lane rounds with a zero accumulator, so each lane then holds
round(0, lane) and the merge needs one multiply a lane. The tail words
and bytes and the avalanche follow, one multiply every four cycles. The
content stream is held from the frame end until the last segment is
closed, because the output FIFO keeps one open segment and the last
segment's header needs the final status. The hold is 51 cycles on the
4 KB rate cases and 62 on ``mixed_4k`` (76 and 87 before). These
figures come from the run record "Checksum finish, run 3" (commits
552b3b6 and a2c1902). On a frame whose length leaves tail words and bytes, the tail
steps add up to 68 cycles, a figure derived from the step counts and not
measured.

Output FIFO
~~~~~~~~~~~

The output FIFO (``out_fifo``) holds 512 words of 72 bits in two DP16KD,
a 64-bit word and its eight check bits, written in ``core_clk`` and read
in ``tx_clk``. The segmenter writes the
content words behind a reserved header slot, then the header, and commits
the segment. The committed pointer is published to ``tx_clk`` one word a
``core_clk`` cycle, so its Gray code changes one bit at a time and a
130-word segment becomes visible to the merge within 130 cycles of its
commit. The merge therefore only sees whole segments. A watchdog reset
drops the open segment and keeps both pointers.

The XXH64 unit takes each content word as the segmenter writes it into
the FIFO, while the merge forms the segment CRC from the words that it
sends, after the FIFO, the two pipeline slices of the transmit bus, the
staging buffer and the read queue. Every word therefore carries check
bits over that whole path, formed from the word that the checksum takes
in the same cycle. Check bit ``i`` is the even parity of byte ``i``, and
three position terms are folded into it.

====  ==============================================  ================  ==============
Bit   Position term                                   Added             Removed
====  ==============================================  ================  ==============
0     index of the word in its segment, bit 0         FIFO write        merge check
      (header 0, n-th content word n)
1     lap of the FIFO position (pointer bit 9)        FIFO write        FIFO read
2     lap of the staging position                     staging write     merge check
====  ==============================================  ================  ==============

No stage forms parity again from data that it may have damaged, because
the slices, buffers and queue pass the check bits on and only add or
remove a position term. The 72-bit words fill the 512 x 36 block RAMs of
the FIFO and of the staging buffer that a 64-bit word leaves partly
unused, so no DP16KD is added. The merge registers the syndrome of every
word that it takes from the queue front for a segment. A segment with a
nonzero syndrome on any word, header included, is sent whole with the
complement of its CRC-32 in its CRC word, so the controller refuses it
(chapter "Interface", section "Refused segments"). The merge marks the
tag, and the frame's end report carries ``PARITY`` whatever its last
segment says, so the frame is counted in ``FRAMES_ERROR`` and logged. A
loss flush clears every mark.

The check finds the following faults between the checksum and the CRC:

* any odd number of flipped bits in a byte and its check bit, so every
  single-bit error in a stored or registered word;
* a FIFO word overwritten by the word one lap (512 positions) later, as
  in a write past unread words, or read one lap before it was written,
  because bit 1 then fails even though the word itself is intact, and
  the same in the staging buffer through bit 2;
* a word lost or repeated inside a segment, because the word after it
  then sits at an index of the other parity.

It misses the following:

* an even number of flipped bits in one byte;
* a word displaced by an even number of positions that is not an odd
  number of laps, for example two words lost together or an overwrite
  two laps (1,024 positions) ahead;
* damage in the sender's output register, which the link and the CRC
  both take, and damage before the check bits are formed, which the
  content checksum covers for content words but not for headers;
* a damaged length or epoch field of a header, which the merge's
  collector reads before the check. The segment is refused, but the
  collector then takes segment boundaries at the wrong words, and only a
  device reset restores them.

The check adds 375 TRELLIS_COMB, 105 flip-flops and three TRELLIS_RAMW to
the merge and 28 TRELLIS_COMB and two flip-flops to each FIFO, out of
context at 6208a95 (run record "Output check, run 1"). The two pipeline
slices of each engine carry 16 flip-flops more. Packed, the whole design
grows by 462 TRELLIS_COMB (to 81,656), 207 flip-flops and three
TRELLIS_RAMW, and by no DP16KD. The merge reaches 124.60 to 131.27 MHz
in ``tx_clk`` on seeds 1 to 6 (113.08 to 118.09 MHz before), and the
FIFO's read side 155.52 to 163.05 MHz on seeds 1 to 3 (171.23 to 175.47
MHz before), against 125 MHz.

Errors
------

Every format violation, frame running past its length, window parity
error, checksum mismatch, content over 16 KB and watchdog expiry ends the
frame with an error status in its last segment and in the error log. A
frame without a content checksum ends ``UNCHECKED``, never ``GOOD``. Every unit delivers
its declared count of output whether or not it has found an error, so the
status is always the first failure in the order of the chapter "Link and
engine formats", section "Error order". The statuses and their codes are
in the same chapter, section "Frame status". The reference model of the
chapter "Reference model and test vectors" decides the status of every
test frame.

Configuration flash
-------------------

The device configures itself from a SPI NOR flash of 128 Mbit in master
SPI mode. At power-up, and whenever ``PROGRAMN`` falls, its
configuration logic reads a bitstream from the flash, checks the CRC-16
that closes each block of the bitstream and starts the design only when
every check passes. The flash holds two images of this design and a jump
table, which ``ecpmulti`` assembles (``make flash-image``).

============  ========  ==========================================================
Part          Address   Role
============  ========  ==========================================================
update image  0x000000  loaded at power-up, next address 0x200000
golden image  0x200000  loaded when the update image fails, next address 0x000000
jump table    0xFFFF00  bitstream of one jump command, read at 0x200000
============  ========  ==========================================================

The layout follows the boot sequence of the device. Power-up always
reads from address 0, so the image that is meant to run is placed there.
When that image fails, because no preamble is found or a CRC check
fails, the device reads the last 256 bytes of the flash and follows the
jump command found there. ``ecpmulti`` writes that jump table when it is
given a golden image and its address, and it cannot place the golden
image at address 0. The golden image therefore sits above the update
region and not at the base of the flash. The register port erases and
programs only below 0x200000 (chapter "Interface", section
"Configuration flash"), which keeps the golden image and the jump table
out of its reach.

An uncompressed bitstream of the LFE5U-85F is 1,927,725 bytes whatever
the design, because every configuration frame is written (run record
"Flash image assembly" in ``runs/``). With the 256 bytes of padding that
``ecpmulti`` writes ahead of each image, an image takes 1,927,981 bytes,
so the 2 MB update region leaves 169,171 bytes spare. A 32 Mbit flash is
the smallest that holds both images and the jump table. The guard holds
on every flash from 32 Mbit up, because an address that is taken lies
below 0x200000 and reaches the same byte on any of them, but
``FLASH_MBIT`` of ``make flash-image`` must give the size of the flash
on the board, since the jump table is written to its last 256 bytes.

The update image is the release bitstream. The golden image is the same
design built with the ``VERSION`` parameter of ``zstd_offload_top`` set
to 0x00018000, so the register ``VERSION`` tells the two apart. ``make
flash-golden`` synthesizes it, places and routes it on the committed seed
and packs it. Both images must therefore meet timing on their own.

The device has no primitive with which the design can reload it, so the
reboot request leaves on ``reboot_n``, an open-drain output that the
board wires to ``PROGRAMN``. The pin is in bank 1 (chapter "Pin and bank
plan"). The board pull-up of ``PROGRAMN`` must keep it high while the
device configures and ``reboot_n`` is not driven. After ``PROGRAMN`` has
fallen, the device loads the image at the next address of the image that
ran (the ``BOOTADDR`` setting that ``ecpmulti`` writes into each image),
so a reboot from the update image loads the golden image and a reboot
from the golden image loads the update image.

The fallback relies on the following, which the vendor's technical note
"LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
Boot Feature" and the tools' output describe. Only the layout was
checked, on the image itself (``make flash-image`` reads the next
addresses back with ``ecpunpack`` and finds the jump command).

* The configuration pins select master SPI mode, and the device reads
  the flash with command 0x03 and 24-bit addresses.
* At power-up the device loads address 0, and on a missing preamble or a
  CRC error it reads the jump table in the last 256 bytes of the flash.
* On ``PROGRAMN`` it loads the next address of the running image, with
  the same fallback.
* A partly erased or partly programmed update image always fails the
  CRC or the preamble search, and never configures as a design.
* The jump table that ``ecpmulti`` writes (a preamble and command 0x7E
  with read command 0x03 and address 0x200000) is the form that the
  device follows.

Simulation cannot show any of these. The top-level testbench shows that
commands reach a flash model of the common command set, that commands
aimed at the golden region never do, and that ``reboot_n`` pulses, but
no model of the configuration logic exists. These remain unchecked: the
fallback itself, the reload on ``PROGRAMN``, the state of the bank 8
pins during and after configuration, the timing of ``USRMCLK`` and the
flash pins, a power loss during an erase or a program, and any command
that a particular flash part needs beyond the common set (for example a
block protection bit set at the factory).

Rates and latency
-----------------

The figures in this section are derived by ``scripts/rate_bounds.py``
(``make docs-rates``) from the link rates, the engine clock and the rate
cases in ``tests/cases/rate``, and ``make docs-test`` checks the table of
rate families, the latency terms, the frame bound and the watchdog terms
against the script. The rates that the design reaches are
measured by ``scripts/check_rates.py`` and recorded in the run records
"Rate and latency checks" in ``runs/``, not in this chapter.

Targets
~~~~~~~

Three engines fill the 1,000 MB/s outbound link when each delivers
1,000 / 3 / 75 = 4.44 bytes a cycle. A block of minimum-length matches
(3 bytes, no literals) then needs 4.44 / 3 = 1.48 sequences a cycle.

The inbound link limits what any engine can be asked for. Content arrives
at 500 MB/s times the ratio of content to compressed size. Per engine,
the link delivers 500 / 3 / 75 x 8 = 17.8 bits a cycle. A block of ``b``
sequence bits per sequence therefore needs min(1.48, 17.8 / ``b``)
sequences a cycle, and a literal-only block of ``b`` Huffman stream bits
per literal needs min(4.44, 17.8 / ``b``) literals a cycle, so codes of
4 bits or less must give the full 4.44. Frame, block and section headers
and the Huffman tree are left out of ``b``, which makes the requirement
slightly high.

Every unit must reach the required rate of each family on its own, and
the whole device must reach the required line occupancy of "Outbound
fill".

================  ==========================================  ==========================================
Unit              Required rate                               Measured in its unit testbench as
================  ==========================================  ==========================================
FSE decoder       min(1.48, 17.8 / ``b``) sequences a cycle   sequences of a block over the cycles from
                                                              its first sequence to ``seq_block_done``
Huffman decoder   min(4.44, 17.8 / ``b``) literals a cycle    literals of a block over the cycles from
                                                              the first literal to ``lit_block_done``
executor and      the FSE rate times the content per          content of the frame over the cycles from
segmenter         sequence, at most 4.44 B a cycle, or the    the first sequence or literal taken to the
                  Huffman rate on literal-only blocks         close of the last segment
================  ==========================================  ==========================================

The unit testbenches grant every frame buffer request, offer two
sequences and all literals every cycle and never stall the output. The
FSE and Huffman figures leave out the start of a block (table fill and
the first frame buffer reads), which back-to-back blocks overlap. The
line occupancy includes it.

Pair rule and the worst order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the pair rule, the FSE decoder completes two sequences in one cycle
when the first of them is pairable, that is when its literal and match
length states read no bits and its offset state reads at most five bits.
Every other sequence completes alone. The rule sets what the decoder
must reach, whatever it reaches as built. With a share ``h`` of pairable sequences, the
order that takes the most cycles starts a cycle with every unpairable
sequence and lets pairable sequences pair only with each other. It takes
(1 - ``h``) + ``h`` / 2 cycles a sequence, so the rate guaranteed in any
order is 2 / (2 - ``h``). The 1.48 sequences a cycle hold in every order
when ``h`` is at least 0.650.

With RLE length tables every length state reads no bits. An offset state
reads more than five bits only in a table of log 6 or more, and only for
a code whose count is below 2^(log - 5), which is 8 at log 8. A block of
at most 16 KB uses at most fifteen offset codes (0 to 14). When the
counts follow the frequencies of the codes, a code of count 4 reads six
bits on every visit and is the worst such code. Fourteen of them, with
the fifteenth code taking the rest of the table, cover at most 56 / 256
= 21.9% of the sequences, which leaves ``h`` = 0.781 and a worst-order
rate of 1.64. The family ``of_worst_order`` is built on
that limit: fourteen offset codes of count 4 and code 3 with the other
200 states of a log-8 table, with each run of 14 unpairable sequences
followed by 50 pairable ones.

Predefined length tables read bits on every state, so a block with them
has ``h`` = 0 and decodes at one sequence a cycle by the pair rule
(675 MB/s outbound). A minimum-match block with them reads 15 to 16.5
bits a sequence, so the link feeds 1.19 to 1.08 sequences a cycle
(800 to 727 MB/s). The family ``lengths_predefined`` is therefore short
of its required rate by derivation, and its check is a listed miss. The
controller does not send such blocks, because its encoder codes a length
table whose codes are all equal in RLE mode (chapter "Interface",
section "Length tables of one code").

Rate families
~~~~~~~~~~~~~

Each family is written by the frame generator of the reference model at
4 KB and 16 KB of content. In the sequence families every sequence is a
3-byte match with no literals, after a raw block of 16 to 258 bytes
that seeds the window, and the length tables are RLE except in
``lengths_predefined``. The literal-only
families are one block of four Huffman streams whose literals are drawn
with the probability that their code length stands for.

=========================  ==============================================================
Family                     Blocks
=========================  ==============================================================
``of_codes_8_11``          offset codes 8 to 11 in equal shares, table of log 5
``of_codes_4_7``           offset codes 4 to 7 in equal shares, table of log 5
``of_eight_codes``         offset codes 4 to 11 in equal shares, table of log 5
``of_fifteen_codes``       offset codes 0 to 14 in equal shares, table of log 8
``of_uniform_history``     offsets uniform over the content so far, table of log 8
``of_worst_case``          code 3 at count 144 and fourteen codes at count 8, log 8
``of_predefined``          offsets 5 to 60 (codes 3 to 5), predefined table
``of_log6_codes_3_5``      offsets 5 to 60, table of log 6
``of_log7_codes_3_5``      offsets 5 to 60, table of log 7
``of_log8_codes_3_5``      offsets 5 to 60, table of log 8
``of_worst_order``         see "Pair rule and the worst order"
``lengths_predefined``     offset codes 3 to 6, predefined length tables
``literals_3bit``          eight literals of 3-bit codes
``literals_4bit``          sixteen literals of 4-bit codes
``literals_4_5bit``        eight 4-bit and sixteen 5-bit codes
``literals_11bit``         two codes of each length from 2 to 10 bits and four of 11 bits
=========================  ==============================================================

The table gives the required figures of every case. The column ``b`` is
in bits a sequence, or bits a literal for the literal-only cases. The
pairable share and the worst-order rate apply the pair rule to the
sequences of the case. The required rates are those of "Targets", and
the line occupancy is that of "Outbound fill". The last five cases are
the latency frames of "Latency".

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 10 10 8 10

   * - Case
     - ``b``
     - Pairable share
     - Pair rule, worst order
     - Sequences a cycle
     - Literals a cycle
     - B a cycle
     - Line occupancy (%)
   * - ``of_codes_8_11_4k``
     - 11.18
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 99.8
   * - ``of_codes_8_11_16k``
     - 11.40
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_codes_4_7_4k``
     - 7.54
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_codes_4_7_16k``
     - 7.48
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_eight_codes_4k``
     - 10.01
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_eight_codes_16k``
     - 10.38
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_fifteen_codes_4k``
     - 8.84
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_fifteen_codes_16k``
     - 9.91
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_uniform_history_4k``
     - 11.44
     - 0.972
     - 1.95
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_uniform_history_16k``
     - 13.45
     - 0.955
     - 1.91
     - 1.32
     - n/a
     - 3.97
     - 90.0
   * - ``of_worst_case_4k``
     - 6.54
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_worst_case_16k``
     - 6.98
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_predefined_4k``
     - 9.40
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_predefined_16k``
     - 9.43
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log6_codes_3_5_4k``
     - 6.08
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log6_codes_3_5_16k``
     - 6.08
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log7_codes_3_5_4k``
     - 6.04
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log7_codes_3_5_16k``
     - 6.01
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log8_codes_3_5_4k``
     - 6.04
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_log8_codes_3_5_16k``
     - 6.03
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_worst_order_4k``
     - 5.18
     - 0.774
     - 1.63
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``of_worst_order_16k``
     - 5.36
     - 0.779
     - 1.64
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``lengths_predefined_4k``
     - 16.53
     - 0.000
     - 1.00
     - 1.08
     - n/a
     - 3.24
     - 72.6
   * - ``lengths_predefined_16k``
     - 16.49
     - 0.000
     - 1.00
     - 1.08
     - n/a
     - 3.24
     - 73.6
   * - ``literals_3bit_4k``
     - 3.01
     - n/a
     - n/a
     - n/a
     - 4.44
     - 4.44
     - 100.0
   * - ``literals_3bit_16k``
     - 3.00
     - n/a
     - n/a
     - n/a
     - 4.44
     - 4.44
     - 100.0
   * - ``literals_4bit_4k``
     - 4.01
     - n/a
     - n/a
     - n/a
     - 4.43
     - 4.43
     - 97.6
   * - ``literals_4bit_16k``
     - 4.00
     - n/a
     - n/a
     - n/a
     - 4.44
     - 4.44
     - 100.0
   * - ``literals_4_5bit_4k``
     - 4.52
     - n/a
     - n/a
     - n/a
     - 3.93
     - 3.93
     - 86.4
   * - ``literals_4_5bit_16k``
     - 4.49
     - n/a
     - n/a
     - n/a
     - 3.96
     - 3.96
     - 89.5
   * - ``literals_11bit_4k``
     - 3.03
     - n/a
     - n/a
     - n/a
     - 4.44
     - 4.44
     - 100.0
   * - ``literals_11bit_16k``
     - 3.01
     - n/a
     - n/a
     - n/a
     - 4.44
     - 4.44
     - 100.0
   * - ``table_blocks_16k``
     - 5.95
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``table_blocks_long_16k``
     - 22.26
     - 0.000
     - 1.00
     - 0.80
     - n/a
     - 4.44
     - 76.9
   * - ``lengths_log9_16k``
     - 10.44
     - 0.018
     - 1.01
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``literal_matches_16k``
     - 0.00
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0
   * - ``front_tables_16k``
     - 6.39
     - 1.000
     - 2.00
     - 1.48
     - n/a
     - 4.44
     - 100.0

By the pair rule every sequence family except ``lengths_predefined``
reaches its required rate in the worst order of its sequences. The
literal-only cases need at most 4.44 literals a cycle, which four streams
of two symbols a lookup can give. The latency frames are not rate
checked. The rows of ``table_blocks_long_16k`` and ``lengths_log9_16k``
take the 1.48 sequences a cycle of 3-byte matches, which is more than
their longer matches need, and their length tables read bits, so they do
not pair. Every table of ``literal_matches_16k`` is in RLE mode, so its
sequences read no bits and ``b`` rounds to 0.00.

Pair path
~~~~~~~~~

The decoder does not pair sequences. Three forms of the pair loop were
built alone (``fse_pair_loop``) with every input and output registered,
and timed on three seeds each at 100 MHz. Each holds two copies of a
log-8 offset table in 32 banks of distributed RAM interleaved by the low
five state bits, so the 32 candidate entries of a state that reads at
most five bits are read at its baseline's top three bits.

A pair was accepted when both length states are those of RLE tables
(accuracy log 0, literal length codes 0 to 15 and match length codes 0
to 31, which read no state bits, keep their state and have no extra
bits) and the first sequence's offset state reads at most five bits. The
third form also requires the second sequence's offset state to read at
most five bits.

=====  =====================================================  ==========  ============
Form   In series in the loop                                  Best Fmax   TRELLIS_COMB
=====  =====================================================  ==========  ============
1      entry read, candidate read, 32 extractions, select     37.09 MHz   8,177
2      candidate read, select, one extraction, entry read     40.56 MHz   5,231
3      as 2, with the entry's row read ahead of the           46.24 MHz   5,516
       extraction
=====  =====================================================  ==========  ============

The figures come from the run records "FSE pair loop alone, form 1" to
"form 3" (commits d65df02, 2210a84 and d14788a). Every form misses 75 MHz,
because two table selections that depend on each other lie in one cycle
and each 32-way select of the banks' outputs takes five to nine routed
steps. With at most 7 in 32 sequences on offset states wider than five
bits (log 8), the accepted pairs would give 2 / (1 + 7/32) = 1.64
sequences a cycle in the worst order, and 2 / (1 + 14/32) = 1.39 with
the third form's condition.

Literal-only blocks
~~~~~~~~~~~~~~~~~~~

A stream decodes two literals a lookup whenever both codes fit in K bits,
which holds for every pair when L is 5 or less. Four streams then give
8 literals a cycle, the peak that the reader hands on. Flat 4-bit codes
need 1.11 literals a cycle from each stream for 4.44 bytes a cycle. The
frame buffer read port carries 32 bits a cycle for all clients, so codes
averaging 4.5 bits allow at most 7.1 literals a cycle. The link feeds
17.8 bits a cycle per engine, or 4.44 literals when codes average 4 bits.

The unit testbench with ``+rate +grant=100`` (seed 1) times a block from
its first literal offered to ``lit_block_done``. At commits 324cc2c and
37fae95 it gave the rates below (run record "Huffman decoder, lookup
tables"). Every case
reaches 4.44 bytes a cycle. A 16 KB block is slower than a 4 KB one
because a stream stops when its FIFO is full and the reader drains the
streams one after the other.

===============================  ========  ======  ===========
Case                             Literals  Cycles  Bytes a
                                                   cycle
===============================  ========  ======  ===========
``literals_3bit_4k``             4,096     523     7.83
``literals_4bit_4k``             4,096     526     7.79
``literals_4_5bit_4k``           4,096     634     6.46
``literals_11bit_4k``            4,096     534     7.67
``literals_3bit_16k``            16,384    3,092   5.30
``literals_4bit_16k``            16,384    3,092   5.30
``literals_4_5bit_16k``          16,384    3,313   4.95
``literals_11bit_16k``           16,384    3,121   5.25
===============================  ========  ======  ===========

A block with a new table waits for its fill, 19 + 2^(K-2) cycles from
the commit (83 at K = 8, 531 at K = 11, see "Huffman decoder"), so a
run of blocks that each bring a new table takes at least that long a
block. The rates above do not include the fill.

Outbound fill
~~~~~~~~~~~~~

Outbound fill is measured as link occupancy. A full segment is 130 words
for 128 words of content, and back-to-back segments carry no idle word, so
content can reach 128 / 130 = 98.46% of the line (984.6 MB/s) at full
occupancy. The engines keep the 4.44 bytes a cycle target regardless.

Both links move one word a 125 MHz cycle, so the share of the line that
the inbound link can feed is a ratio of words. A transfer of a frame of
``C`` bytes takes ``w_in`` = max(ceil(``C`` / 4), 30) + 3 words, counting
the start word, the CRC word and the idle word ahead of the next start.
Its ``D`` bytes of content take ``w_out`` = ceil(``D`` / 8) + 2
ceil(``D`` / 1024) words. The required occupancy is min(1, ``w_out`` /
``w_in``), the last column of the table in "Rate families".

The top-level testbench sends 24 copies of a 4 KB case, or 12 of a 16 KB
case, on their own tags as fast as the RX pair allows, with the TX pair
ready throughout. It counts the segment words and all words on the
outbound line between the end of the third frame and the end of the
third frame from the last, which leaves out the start, while the engines
fill, and the end, while they drain. Where the line is the limit (a
required occupancy of 100%), both ends of that window are segment
boundaries, so a device that keeps up with the feed shows no idle word in
it, and the occupancy must reach the required figure.

Where the inbound link is the limit, a device that keeps up reaches the
feed ratio only on average. The window holds ``n`` frame ends (18 at 4 KB,
6 at 16 KB), so it spans ``n`` feed periods of ``w_in`` words plus the
difference in latency of its two edge frames. The engines take the frames
in turn, so that difference is of the order of one feed period, and a
reading is taken as accurate to one frame in ``n`` + 1. A literal-only
case whose required occupancy is below 100% (``literals_4bit_4k``,
``literals_4_5bit_4k`` and ``literals_4_5bit_16k``) is therefore judged
by two conditions, and its check fails if either is violated:

* The RX pair never leaves ready while the TX pair shows ready, over the
  transfers of the frames in the window (the 4th to the 21st of 24, or
  the 4th to the 9th of 12). A device that falls behind the feed runs out
  of free pages and pauses the link.
* The occupancy reaches the required figure times ``n`` / (``n`` + 1),
  which is 92.43% for ``literals_4bit_4k``, 81.83% for
  ``literals_4_5bit_4k`` and 76.68% for ``literals_4_5bit_16k``.

A device that falls short of the feed by less than one frame in ``n`` + 1
and never runs out of pages within the run passes both. The unit rates of
the family, checked in the same run, cover that case.

Latency
~~~~~~~

On an idle device the first byte of a block must leave within 50 µs of
its last compressed word, and the whole block within 120 µs. The header
stage works on the first block before any content is produced, so it
adds once to both figures. Its budget is 1,700 cycles (22.67 µs). The
handoff counts about eight ``rx_clk`` cycles (CRC compare, dispatcher
steps, descriptor push and the two-stage bus) and four ``core_clk``
cycles (pointer synchronizer and job issue). The merge collects a whole
segment before it sends the header word.

A first block that brings a Huffman table waits for the table fill. The
header stage commits the table at the end of its work on the block, and
the Huffman decoder takes the block only when the fill is done, 531
cycles (7.08 µs) after the commit with an 11-bit index (see "Huffman
decoder"). The first sequence of a frame carries at least one literal,
because a match needs content behind it, so the executor waits for the
fill too. The derivation adds the whole fill after the header stage,
which bounds it from above. At the end of the frame the checksum finish
holds the last segment for up to 62 cycles (0.83 µs, run record
"Checksum finish, run 3").

A 16 KB block holds at most 5,461 minimum-length matches, and still
5,461 with one Huffman-coded literal (1 + 3 x 5,461 = 16,384 bytes).
Such a block leaves within 120 µs only if it is decoded at 0.852
sequences a cycle or more (2.56 B a cycle), or at 0.785 with the header
stage at the 1,158 cycles of the longest block measured (a block of
``table_blocks_long_16k`` at commit 378de02, run record "Header stage
area, third round"). At 0.852 its first byte leaves after 38.00 µs, so
the whole-block limit is the one that binds. Terms are rounded to
0.01 µs, and each total adds the rounded terms.

=============================================  ==============  ==============  ==============
Term (µs)                                      First byte at   Whole block at  Whole block at
                                               0.852 a cycle   1.48 a cycle    0.852 a cycle
=============================================  ==============  ==============  ==============
transfer CRC and handoff                       0.12            0.12            0.12
header stage (budget)                          22.67           22.67           22.67
Huffman table fill, 11-bit index               7.08            7.08            7.08
first 1 KB or all 5,461 sequences decoded      5.34            49.15           85.49
checksum finish                                n/a             0.83            0.83
segment published to ``tx_clk``                1.73            1.73            1.73
segment collected and sent by the merge        1.06            2.08            2.08
total                                          38.00           83.66           120.00
=============================================  ==============  ==============  ==============

The product's FSE decoder (commit 785c738, see "FSE sequence decoder")
completes one sequence a cycle when both length tables are in RLE mode
and the offset table is of log 6 or less, which meets 0.852. With an
offset table of log 7 or 8, or with predefined length tables, it takes
two cycles a sequence (0.50) and misses both figures. Of the one-cycle
forms kept beside it (commit db5439f), the banked form gives 0.815 a
cycle on ``of_worst_order``, short of 0.852 but above 0.785, and the row
form gives 0.999 but reaches only 59.40 to 62.20 MHz alone.

A frame in which several blocks build tables is paced by the header
stage and by the hand-over of the tables. Each decoder holds two table
sets, so the header stage writes the FSE tables of a table-building
block only after the FSE decoder has started the sequences of the
previous table-building block, up to 512 cycles of write-out at log 9,
and writes its Huffman symbol list only after the Huffman decoder has
taken that block at the end of its fill, up to 266 cycles. The new
block's own fill follows its commit. With cycles counted from the end of
the transfer and blocks numbered from 0, block j ends its header work at

  E(j) = max(E(j-1) + h(j), Q(i) + 512, F(i) + 266)

where h(j) is 1,700 for a table-building block and 33 for any other
block (the most that a block without tables took in
``table_blocks_long_16k``), and the last two terms apply to a
table-building block j whose previous table-building block is i. Block
i starts its sequences at Q(i) = max(E(i), D(i-1)) and ends its fill at
F(i) = E(i) + 531. Block j ends its decode at

  D(j) = max(E(j), D(j-1), F(j)) + c(j)

where F(j) counts only for a table-building block and c(j) is the block's
decode time, 682 cycles for a 2 KB block at one sequence a cycle. The
frame leaves whole after 9 + D(last) + 62 + 286 cycles (handoff,
checksum finish and last segment), which must not exceed 9,000. The
worst table-building block j thus sets the bound with its header work
through block j, its waits for free table sets, its fill and the decode
of every block from j to the last.

For a frame of eight 2 KB blocks with the header stage at its budget,
the bound allows one table-building block anywhere (at most 107.25 µs,
with block 0), two anywhere except blocks 0 and 1 (120.83 µs), three in
48 of the 56 arrangements, four in 27 of the 70, each of them with block
7, and no five. Blocks 4 to 7 give 113.36 µs and blocks 0 to 3 give
147.97 µs. Blocks 0, 5, 6 and 7, the arrangement of ``table_blocks_16k``,
give 125.64 µs, because block 6 waits for the FSE decoder to start block
5 behind the decode of blocks 0 to 4, and the header work and fill of
block 7 follow it. At the measured 1,158 cycles the bound allows every
arrangement of up to four table-building blocks, 55 of the 56 of five
and 16 of six. The limit given to the controller in the chapter
"Interface", section "Blocks with new tables", rests on the budget.

The bound takes the literals of a table-building block as needed at its
start. In ``front_tables_16k`` they come at the end of each block, so
its sequences overlap the fill. With the header stage at its measured
725 cycles for these blocks, the bound gives 97.53 µs, and the frame
leaves whole after 92.22 µs on the RTL of c969f43 (run record "Latency
derivation, run 1"). Each table-building block of that frame takes about
797 cycles of hand-over (a fill of 531 and a write of 266) against 725
of header work, so the hand-over sets its pace.

The top-level testbench measures both figures on one frame at a time on
an idle device. The first byte is timed at the first content word of the
first segment and the whole block at the CRC word of the last segment,
both from the end of the transfer's CRC word on the inbound lanes. The
frames are the 16 KB case of every rate family and five more 16 KB
frames. Three of them have eight 2 KB blocks after a raw block. In
``table_blocks_16k`` and ``table_blocks_long_16k`` blocks 0, 5, 6 and 7
build new tables, and in ``front_tables_16k`` blocks 0 to 3. The other
four blocks repeat the tables.

=========================  ====================================================================
Frame                      Blocks
=========================  ====================================================================
``table_blocks_16k``       minimum matches with RLE length tables. A table-building block
                           adds an offset table of log 8 with every code up to 28 and a
                           Huffman table of 256 symbols for a tail of 512 literals
``table_blocks_long_16k``  matches of 3 to about 30 bytes after up to 64 literals. A
                           table-building block adds literal and match length tables of log 9
                           with every code, the same offset table and a Huffman table of 256
                           symbols, about the most work that the header stage does for a block
``front_tables_16k``       as ``table_blocks_16k`` with the tables built in blocks 0 to 3 and an
                           offset table of log 6, so every sequence takes one FSE cycle and
                           the table hand-over sets the pace
``lengths_log9_16k``       a raw block of 64 bytes, then one block of 3- and 4-byte matches
                           without literals, whose match length table of log 9 the controller
                           may send in FSE mode because it has more than one code. Its
                           whole-block bound is derived in "Watchdog limit"
``literal_matches_16k``    an array of 32-bit values that differ only in their low byte. After
                           a first block of one sequence that sets repeat offset 4, one block
                           of 4,094 sequences, each one literal and a 3-byte match at that
                           repeat offset, with RLE length and offset tables and four streams
                           of Huffman-coded literals (3,516 bytes in all)
=========================  ====================================================================

Each sequence of ``literal_matches_16k`` takes one executor cycle,
because a plan step copies its literal together with its match (see
"Executor and window"). Offered every sequence and literal, the executor
spends 4,160 cycles on the frame, against 8,254 when a step copied
either literals or a match, and the whole block leaves after 76.0 µs
instead of 130.6 µs (commit 404c305, run record "Executor with literals
and match in one step, run 4"). With the registered unit boundaries the
frame leaves whole after 82.8 µs (commit 2b43e66, run record "Executor
literal take from registers, run 5").

Watchdog limit
~~~~~~~~~~~~~~

The engine watchdog counts ``core_clk`` cycles while a frame is active
and its output FIFO has room for a segment, and every descriptor taken or
content word produced restarts the count. A frame whose active time is
shorter than the limit therefore never expires, and the minimum of
``WATCHDOG_LIMIT`` is set above the active time of the longest frame that
the controller may send. That frame holds 16 KB of content in blocks of
the slowest family, and at most four of its blocks build new tables.
Among eight 2 KB blocks the rule of the chapter "Interface", section
"Blocks with new tables", allows four only with the last block among
them. No division of a frame into blocks allows five, because the header
work of five table-building blocks (5 x 1,700 cycles) and the fill of
the last one (531) pass the 8,643 cycles that the frame bound of
"Latency" leaves after the handoff, the checksum finish and the last
segment.

The slowest family measured is ``lengths_log9_16k``. After its raw
block of 64 bytes the block holds no literals, its literal length table
is in RLE mode, and its matches of 3 to 6 bytes have length codes without
extra bits. The match length table of log 9 is read from the block RAM
rows, so by the rule of "FSE sequence decoder" a sequence takes three
cycles (offset extra bits, state bits, row read) when its match length
state reads bits and two when it reads none, and the last sequence takes
one cycle less. The bitstream window can run short only in the cycle
after two steps in a row, which for these sequences is always the row
read, so the refill adds no cycle. The executor copies nearly every
sequence in one step, because the offsets (5 to 60) are longer than the
matches, so the FSE decoder paces the block.

The matches hold 16,384 - 64 = 16,320 bytes, so a frame has at most
5,440 sequences and their decode takes at most 16,320 cycles. The rest of
the whole-block time does not depend on the sequences. It is the header
stage's work on the compressed block, 814 to 835 cycles measured and at
most its budget of 1,700, and 319.6 to 321.5 cycles measured for the
rest of the frame (handoff, frame header and raw block, decoder start,
executor and segmenter pipeline, checksum finish and last segment). The
family's bound is therefore 1,700 + 322 + 16,320 = 18,342 cycles
(244.56 µs). A 16 KB block of 5,461 minimum matches without the raw
block would take about 63 cycles more by the same rule, which the margin
below covers.

The bound was checked on 360 frames at commit 0d6e5e1 (run record "Draws
of the log-9 length family, run 2"). The slowest of 300 draws of the
frame generator left whole 201.77 µs after its transfer. The corners of
``scripts/gen_cases.py --corner`` with 5,439 sequences and a match length
table in which no state reads zero bits left after 232.72 to 232.95 µs.
The FSE unit testbench's count of every frame agrees with the rule to
within one cycle, with every frame buffer request granted and also with
56% of them granted.

Each of the other three table-building blocks can add the header stage's
budget of 1,700 cycles, the hand-over of its tables to the decoders (512
cycles of FSE write-out and 266 of Huffman symbol list) and a Huffman
table fill of 531 cycles (11-bit index, fill of commit 5025353). The
terms are taken in series.

================================================  ======
Term                                              Cycles
================================================  ======
16 KB frame of ``lengths_log9_16k``, bound        18,342
three more table-building blocks, 3 x 1,700       5,100
their table hand-over, 3 x 778                    2,334
their Huffman table fills, 3 x 531                1,593
longest active time                               27,369
================================================  ======

The minimum is 32,768 cycles (436.9 µs), the next power of two above
27,369 (364.9 µs), so the register compares two bits. The margin is
5,399 cycles (72.0 µs). A write below it stores the minimum (chapter
"Interface", section "Registers"). The reset value of 65,536 cycles
(873.8 µs) is twice the minimum. Because the count restarts with every
content word, the longest gap that a valid frame leaves is far shorter
than its active time, and the margin also covers block headers and frame
buffer waits that the terms above do not list.

Resources
---------

The first release must use at most 80% of the logic cells (66,912
TRELLIS_COMB) and at most 196 of the 208 DP16KD, so that 12 block RAMs
stay free for dictionary support. The table lists each unit with the
estimate of the requirements, its out-of-context budget and the run
records before and after the revision of the engine. Counts are
nextpnr's TRELLIS_COMB of the named run unless marked LUT4, which are
Yosys counts of synthesis alone. Every engine unit must also reach
100 MHz out of context. A unit in the product is marked as kept. The
column "Whole design, each" gives the logic cells (LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4) of each instance in a synthesis of the whole design with
the hierarchy kept (``make area-report`` at 1a2d924, the RTL of 6309606,
run record "Size of every instance in the whole design"), of the largest
engine where the three differ.

.. list-table::
   :header-rows: 1
   :widths: 16 5 7 7 9 35 7 7 7

   * - Unit
     - Count
     - LUT each (estimate)
     - Budget each
     - Whole design, each
     - Runs, each
     - EBR each (estimate)
     - EBR each (built)
     - MULT each (built)
   * - Inbound link
     - 1
     - 2,600
     - none
     - 3,160
     - ``rx_align`` with the phase search and a reach of 8,333 ps, kept:
       1,474 LUT4, 172.92 to 175.22 MHz at 166 MHz. ``rx_dispatch``: 1,050
       LUT4, 175.87 to 185.67 MHz. ``rx_framer``: 479 LUT4, 197.24 MHz. The
       three placed together: 167.64 to 174.58 MHz (commit 4bdc6f2, run
       record "Inbound link register boundaries, out of context")
     - 4
     - 0
     - 0
   * - Frame parser, frame buffer, table builders
     - 3
     - 2,300
     - 3,500
     - 6,470 and frame buffer 711
     - Header stage before: 7,001, 79.37 to 82.70 MHz (commit a9fb7b6,
       run record "Header stage area, out of context"). After, kept: 6,424,
       89.91 to 96.97 MHz (commit 82a05d9, run record "Header stage timing,
       first round"). Frame buffer 444 LUT4
     - 12
     - 19
     - 0
   * - Huffman decoder and literal buffer
     - 3
     - 2,400
     - 3,500
     - 8,263
     - Comparator decoder before: 7,205, 94.04 to 102.44 MHz (commit
       95b6920). Table decoder: 7,805, 78.58 to 80.48 MHz (commit
       bb984c3). Kept: 7,615, 103.98 to 107.97 MHz (commit aab455a, run
       record "Huffman decoder, out of context, run 3")
     - 12
     - 26
     - 0
   * - FSE decoder
     - 3
     - 6,500
     - 6,500
     - 3,418
     - Kept: 3,356, 83.62 to 87.36 MHz (commit 785c738, run record "FSE
       decoder area and clock, one sequence per cycle"). One cycle on every
       table log, not kept: 6,299, 57.34 to 60.67 MHz (commit 83f6739).
       Pair loop alone, not kept: 5,231 to 8,177, best 46.24 MHz
     - 6
     - 5
     - 0
   * - Executor and window
     - 3
     - 2,800
     - 3,500
     - 2,798
     - Kept: 2,939, 111.31 to 112.06 MHz (commit 80728fa, run record
       "Executor and segmenter area, run 1"). Two lanes, not kept: 5,156,
       91.09 to 94.48 MHz (commit 314da23)
     - 8
     - 8
     - 0
   * - XXH64 checksum and segmenter
     - 3
     - 1,200
     - 2,500
     - 2,270 and 168
     - Kept: 2,450, 103.07 to 107.68 MHz (commit a2c1902, run record
       "Checksum finish, run 3")
     - 0
     - 0
     - 20
   * - Output FIFO
     - 3
     - in the outbound link
     - none
     - 235
     - not run alone
     - 0
     - 2
     - 0
   * - Engine control and descriptor fan-out
     - 3
     - in the frame parser
     - none
     - 852 and 1,279
     - not run alone
     - 0
     - 0
     - 0
   * - Outbound link
     - 1
     - 2,600
     - none
     - 1,448
     - ``tx_merge`` 109.6 to 124.1 MHz at 166 MHz (run record "Link timing,
       run 1")
     - 4
     - 2
     - 0
   * - Register bus, counters, error log, flash
     - 1
     - 1,800
     - none
     - 2,531
     - Flash controller 864, 96 to 99 MHz at 50 MHz (run record "Configuration
       flash controller, run 1"). The four other control modules 1,190 LUT4
     - 2
     - 1
     - 0
   * - Total
     -
     - 52,600
     - 20,300 an engine
     - 86,250
     - 78,706 (94%) for the whole design, see below
     - 124
     - 177
     - 60

The whole design at commit 6309606 synthesizes (``make synth``) to 53,802
LUT4, 6,076 CCU2C, 1,357 TRELLIS_DPR16X4, 32,792 TRELLIS_FF, 177 DP16KD
(85%) and 60 MULT18X18D (38%), and packs (``make pack``) to 78,706
TRELLIS_COMB, 94% of the device (77,576 at cec5f18, before the header
stage timing round and the Huffman fill by index width). The block RAMs
are within 196, but the logic misses the 80% limit by 11,794 cells. The
header stage (6,424 against 3,500) and the Huffman decoder (7,805 against
3,500) are the units furthest over their budgets. Four stream loops of the
Huffman decoder pass 3,000 cells on their own, so the budget needs another
stream structure, and no single part of the header stage dominates (run
record "Header stage area and timing, second round"). The one-cycle FSE
decoder and the two-lane executor would add 8,829 and 6,651 cells, and
with them the design packed to 93,917 cells, 112% of the device (run
record "Whole-design pack with the one-cycle FSE decoder"), so neither is
in the product.

The closure round then added the registered unit boundaries (about 3,300
cells, run record "Whole design at 639b79d with registered boundaries, four
seeds"), the literal buffer (538 an engine), the output check (462) and the
100 MHz Huffman stream loop with its four-entry fill, while the header stage
and the Huffman decoder shrank only a little. At bbbaf92 the design packed
to 84,187 TRELLIS_COMB, more than the device's 83,640, and found no legal
placement. With the job and descriptor slices as half-rate registers it
packs to 82,294 (98%) at e6ddd44 with 183 DP16KD (run record "Whole design
after the closure round, four seeds").

Kept apart, the instances add to 86,250 cells against 74,096 for the flat
synthesis, because nothing is optimised across a port, and the packer adds
4,608 cells of carry feed-in and feed-out. The links include 420 cells of
bus slices beside the units in the table. The engine budget follows from
these figures. The 80% limit is taken into the units of the table by the
ratio of the flat pack to the sum of the instances (0.913), which gives
73,326 cells. Links and control take 7,559 and the engine glue (segmenter,
output FIFO, frame buffer, engine control, descriptor fan-out) 3,250 an
engine, so the five decode units of an engine get 18,672 cells.

========================  =======  ==============
Decode unit               Cells    Share of 18,672
========================  =======  ==============
header stage              6,470    34.7%
Huffman decoder           8,263    44.3%
FSE decoder               3,418    18.3%
executor                  2,798    15.0%
checksum                  2,270    12.2%
five decode units         23,219   124.4%
========================  =======  ==============

Each engine is 4,547 cells over its budget. The whole-block limit needs
a one-cycle FSE decoder. With the executor and the checksum at their sizes
and the banked form of db5439f (4,433 cells), the header stage and the
Huffman decoder get about 9,200 cells together, or 7,300 with the first
form of 83f6739 (6,299 cells), against 14,733 today.

Missed targets, failing tests and parts not yet built are listed under
"Known issues" in the README.
