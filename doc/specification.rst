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
of tags (``ctrl_inflight``), the SPI slave (``ctrl_spi``) and the
registers (``ctrl_registers``). The top module is ``zstd_offload_top``.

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
       ``ctrl_registers``
     - ``ctrl_clk``
     - loss and flush, tags, counters, error log, register port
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
section "Timing budgets").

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
three decode units through ``desc_queue`` (four entries).

Three FSE builders (``hdr_fse_build``) for literal lengths, match lengths
and offsets run side by side. Each has its own spread memory
(``hdr_spread_ram``, one DP16KD) and its own table write port. A builder
loads the normalized counts (decoded by ``hdr_ncount`` at one count every
second cycle, or taken from the predefined distributions), spreads the
symbols from both ends of the symbol list at up to two states a cycle, and
writes the table at one state a cycle in state order. Literal and match
length tables have an accuracy log of up to 9, offset tables up to 8. The
Huffman builder (``hdr_huf_build``) decodes direct or FSE-compressed
weights, with a small FSE builder of its own, and writes the canonical
table. A table is written into the set that the current block does not
use, only after the block has passed every header check, and is committed
ahead of the descriptor of the block that uses it.

The header stage spends up to 1,048 cycles on a block in the test cases,
measured as described in "Latency".

Huffman decoder
~~~~~~~~~~~~~~~

``huf_decoder`` runs four streams (``huf_stream``) that each decode two
symbols a cycle. A stream finds each code length by comparing its window
with the canonical first codes, so no RAM read lies in its loop, and it
reads the symbol from its rank-to-symbol table (``huf_symbol_ram``,
512 x 8, both table sets) one cycle later. Each stream writes its own 4 KB
FIFO (``huf_row_fifo``, 512 x 64), so the four FIFOs form the 16 KB
literal buffer. ``huf_reader`` hands the literals to the executor in
stream order, up to 16 bytes a cycle. Because every port of the symbol
tables is in use while the streams decode, the next block's table is
written in the cycles that the streams leave free, which costs up to 128
cycles per block.

FSE sequence decoder
~~~~~~~~~~~~~~~~~~~~

``fse_decoder`` decodes the literal length, match length and offset
states of up to two sequences a cycle. ``fse_fetch`` reads the sequence
bitstream backwards from the frame buffer into a word queue, and the
decoder keeps a 96-bit window aligned to its bit pointer. Literal and
match length tables are held as rows in block RAM (both sets, with the
extra-bit count of each code added at write time). The offset table
(``fse_of_table``) is held in distributed RAM as two copies of 32 banks,
interleaved by the low five state bits (``OF_REACH = 5``). In one cycle
the first copy gives the current offset entry and the second gives all 32
candidates of the next offset state. The candidates cover every
successor of a state of width up to five, because an FSE baseline is a
multiple of two to the power of the state width.

A cycle completes two sequences (a pair) when all of the following hold
for the first sequence.

1. Its literal length and match length states read no bits and lead back
   to themselves, as in RLE mode.
2. Its offset state width is at most 5.
3. Twice the literal and match length extra bits, plus the offset extra
   bits and offset state bits of the first sequence, come to at most 40,
   so that the pair fits the 64-bit window.
4. More than two sequences of the block remain.

Otherwise the cycle completes one sequence. A change of literal length
or match length state then costs one more cycle for the row read, so a
block whose length tables are not RLE decodes at 0.5 sequences a cycle.
The second sequence of a pair may have any offset state width. An offset
code above 16 is a format error. The decoder clips its extra bits and
flags the block, and only the flag is defined for such a block.

Executor and window
~~~~~~~~~~~~~~~~~~~

The executor (``executor`` with ``exec_intake`` and ``exec_window``)
copies literals and matches into the 16 KB window. The intake registers
each sequence, resolves repeat offsets in the next cycle and checks the
offset against the content produced and the literal count in a third
step. The two oldest commands are held in registers with their remaining
counts. A cycle copies either literals or matches, so a sequence with
literals takes at least two cycles.

The window is eight DP16KD in 1024 x 18 mode, two bytes and their two
parity bits per bank, so a 16-byte row spans the eight banks. Port B reads
match sources. Port A writes finished rows, and reads for a second match
while no row waits. A parity error on any read ends the frame
``PARITY``.

Checksum and segmenter
~~~~~~~~~~~~~~~~~~~~~~

The segmenter (``segmenter``) packs the content into 64-bit words, writes
segments of 1,024 bytes into the output FIFO and closes the frame with its
last segment. It holds the XXH64 unit (``xxh64``), which runs four lanes
with the multiply by PRIME64_2 ahead of the lane loop and each lane round
over four cycles. Each 64 x 64 multiply (``xxh64_mul``) keeps the ten
16-bit partial products that reach the low 64 bits, so the three
multipliers take 30 MULT18X18D. The segmenter compares the low 32 bits of
the digest with the frame checksum and sets ``GOOD``, ``UNCHECKED`` or
``CHECKSUM``.

Output FIFO
~~~~~~~~~~~

The output FIFO (``out_fifo``) holds 512 words of 64 bits in two DP16KD,
written in ``core_clk`` and read in ``tx_clk``. The segmenter writes the
content words behind a reserved header slot, then the header, and commits
the segment. The committed pointer is published to ``tx_clk`` one word a
``core_clk`` cycle, so its Gray code changes one bit at a time and a
130-word segment becomes visible to the merge within 130 cycles of its
commit. The merge therefore only sees whole segments. A watchdog reset
drops the open segment and keeps both pointers.

Errors
------

Every format violation, frame running past its length, window parity
error, checksum mismatch, content over 16 KB and watchdog expiry ends the
frame with an error status in its last segment and in the error log. A frame without a
content checksum ends ``UNCHECKED``, never ``GOOD``. Every unit delivers
its declared count of output whether or not it has found an error, so the
status is always the first failure in the order of the chapter "Link and
engine formats", section "Error order". The statuses and their codes are
in the same chapter, section "Frame status". The reference model of the
chapter "Reference model and test vectors" decides the status of every
test frame.

Rates and latency
-----------------

Every figure in this section is printed by ``scripts/rate_bounds.py``
(``make docs-rates``), and ``make docs-test`` checks the main ones.
Measured rates come from ``make docs-measure``, run at commit 078dfab.
That target runs the unit testbenches of the FSE decoder and the header
stage, seed 1 and with no stalls, on the rate families at 4 KB and 16 KB
and on every test case. The frame buffer grants every request, or 56% of
them to stand for the inbound feed, and the script prints the measured
rates from the testbench output. The header-stage cycles come from the
header-stage half of the same target, run again at commit 27e6575 after
the header stage had changed. All 62 cases passed in that run.

Engine rate
~~~~~~~~~~~

Three engines fill the 1,000 MB/s outbound link when each delivers
1,000 / 3 / 75 = 4.44 bytes a cycle. A block of minimum-length matches
(3 bytes, no literals) then needs 4.44 / 3 = 1.48 sequences a cycle.

The inbound link limits what any engine can be asked for. Content arrives
at 500 MB/s times the ratio of content to compressed size, so outbound
fill needs a ratio of at least 2. Per engine, the link delivers
500 / 3 / 75 x 8 = 17.8 bits a cycle, and a block of ``b`` sequence bits
per sequence needs min(1.48, 17.8 / ``b``) sequences a cycle. Frame and
block headers are left out of ``b``, which makes the requirement slightly
high.

Pair decoding
~~~~~~~~~~~~~

The FSE decoder completes 1 + ``h`` sequences a cycle, where ``h`` is the
fraction of cycles that complete a pair. A first bound took ``h`` as the
share of eligible sequences (those whose first-sequence conditions
hold). With an offset accuracy log of at most 8 and at most 15 offset codes
in a 16 KB window, one code must hold a large count, and each of the other
14 can put at most 8 of 256 counts' worth of visits on states of width
five or more. At most 44% of sequences then fall on such states, which
gave ``h`` of at least 0.56 and 1.56 sequences a cycle.

That bound holds only when eligible sequences are spread out. In the worst
order the eligible sequences sit together and pair with each other, while
each other sequence takes a cycle alone. 100 sequences of which 56 are
eligible then take 28 + 44 = 72 cycles, 1.39 sequences a cycle, which is
below 1.48. The guaranteed rate for an eligible share ``e`` is
2 / (2 - ``e``).

The pair rule as built lets offset states of width up to 5 pair. A state
is wider than 5 at accuracy log 8 only for symbol counts below 8, and a
code's visits fall on such states at most in proportion to a count of 4,
because a symbol's low states are visited at most twice as often as its
high ones. Fourteen codes at count 4 give a wide share of 56 / 256
(21.9%), so the guaranteed rate on the worst order is 2 / (1 + 0.219) =
1.64 sequences a cycle, above 1.48. At accuracy log 5 no state is wider
than 5. The bound assumes that the normalized counts follow the code
frequencies. A table that gives the used codes small counts and an unused
code the rest puts every sequence on a wide state, and the rate then falls
to 1.0.

In predefined mode the offset table has accuracy log 5. Codes 6, 7 and 8
(count 2) have states of width 4, and every other code has states of width
5. Offsets 5 to 60 use codes 3 to 5, so all their sequences pair. Literal
length and match length tables in predefined mode read bits in every
state, so no sequence pairs and such blocks run at 0.5 sequences a cycle.

Rate families
~~~~~~~~~~~~~

The table gives, for each family of rate test blocks at 4 KB and 16 KB,
the sequence bits per sequence (``b``), the required rate, the share of
eligible sequences, the pair rule's rate on the block's own order and on
the worst order of the same share, and the measured rates. Rates are in
sequences a cycle, except for the literal-only rows.
A family meets its target when the worst-order rate reaches the required
rate. The blocks are written by the
frame generator of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 9 9 9 9 9 8

   * - Family
     - ``b``
     - Required
     - Eligible
     - Own order
     - Worst order
     - Measured
     - Measured at 56%
     - Meets
   * - offset codes 8 to 11 equal, 4 KB
     - 11.18
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.60
     - yes
   * - offset codes 8 to 11 equal, 16 KB
     - 11.40
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.58
     - yes
   * - offset codes 4 to 7, 4 KB
     - 7.54
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - yes
   * - offset codes 4 to 7, 16 KB
     - 7.48
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - yes
   * - eight equal codes, 4 KB
     - 10.01
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.78
     - yes
   * - eight equal codes, 16 KB
     - 10.38
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.74
     - yes
   * - fifteen log-uniform codes, 4 KB
     - 8.84
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.95
     - yes
   * - fifteen log-uniform codes, 16 KB
     - 9.91
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.80
     - yes
   * - offsets uniform over the history, 4 KB
     - 11.44
     - 1.48
     - 0.972
     - 1.97
     - 1.95
     - 1.97
     - 1.56
     - yes
   * - offsets uniform over the history, 16 KB
     - 13.45
     - 1.32
     - 0.955
     - 1.94
     - 1.91
     - 1.94
     - 1.35
     - yes
   * - 44% on width-5 states, 4 KB
     - 6.54
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - yes
   * - 44% on width-5 states, 16 KB
     - 6.98
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - yes
   * - fourteen codes at count 4, log 8 (derived only)
     - not generated
     - 1.48 at most
     - 0.781
     - not generated
     - 1.64
     - not run
     - not run
     - yes
   * - offsets predefined, 5 to 60, 4 KB
     - 9.40
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.89
     - yes
   * - offsets predefined, 5 to 60, 16 KB
     - 9.43
     - 1.48
     - 1.000
     - 2.00
     - 2.00
     - 2.00
     - 1.91
     - yes
   * - lengths predefined, 4 KB
     - 16.53
     - 1.08
     - 0.000
     - 0.50
     - 0.50
     - 0.50
     - 0.50
     - no
   * - lengths predefined, 16 KB
     - 16.49
     - 1.08
     - 0.000
     - 0.50
     - 0.50
     - 0.50
     - 0.50
     - no
   * - literal-only, 4-bit codes, 4 KB (bytes a cycle)
     - 4 a literal
     - 4.44
     - none
     - 6.40
     - 6.40
     - not run
     - not run
     - yes
   * - literal-only, 4-bit codes, 16 KB (bytes a cycle)
     - 4 a literal
     - 4.44
     - none
     - 7.53
     - 7.53
     - not run
     - not run
     - yes

The 44% family was built for a pair rule with a reach of 4, where its
eligible share is 0.56 and its worst-order rate 1.39. With the reach of
5 it pairs throughout. The worst case of the rule as built is the derived
row of fourteen codes at count 4, which no generated family covers yet.

The measured rates are those of the FSE decoder alone. The executor's
rate on minimum-length matches and the rate of a whole engine have not
been measured. With 56% of requests granted (17.9 bits a cycle, slightly
above the feed of 17.8), every block reaches its required rate except
those with predefined length tables. The smallest margin is that of
offsets uniform over a 16 KB history, 1.35 against 1.32.

Literal-only blocks
~~~~~~~~~~~~~~~~~~~

Four streams of two symbols give 8 bytes a cycle at most. The table write
gap of up to 128 cycles per block lowers this to 7.53 bytes a cycle on a
16 KB block and 6.40 on a 4 KB block, both above the 4.44 needed. The
link, at 17.8 bits a cycle per engine, feeds 4.44 literals a cycle only
when codes average 4 bits or less, and at 5 bits it feeds 3.56. The
literal-only rate has not been measured.

Outbound fill
~~~~~~~~~~~~~

Outbound fill is measured as link occupancy. A full segment is 130 words
for 128 words of content, and back-to-back segments carry no idle word, so
content can reach 128 / 130 = 98.46% of the line (984.6 MB/s) at full
occupancy. The engines keep the 4.44 bytes a cycle target regardless.

Latency
~~~~~~~

On an idle device the first byte of a block must leave within 50 µs of
its last compressed word, and the whole block within 120 µs. The header
stage works on the first block before any content is produced, so it adds
once to both figures. Its budget is 1,700 cycles (22.67 µs). The longest
block measured in the test cases takes 1,048 cycles (13.97 µs), for a
block with literal and match length tables of accuracy log 9, an offset
table of log 8 and a new 24-symbol Huffman table (case ``mixed_4k``). No
test case has a 256-symbol Huffman table together with three log-9 FSE
tables, so 1,048 cycles is not a bound. The slowest content rate
considered is 1.5 bytes a cycle (0.5 sequences a cycle of 3-byte matches).

==========================================  ===========  ===========
First byte                                  Budget (µs)  Measured
                                                         header (µs)
==========================================  ===========  ===========
transfer CRC and handoff                    0.12         0.12
header stage                                22.67        13.97
first 1 KB segment decoded at 1.5 B/cycle   9.10         9.10
segment published to ``tx_clk``             1.73         1.73
segment collected by the merge              1.04         1.04
header word and first content word          0.02         0.02
total                                       34.68        25.98
==========================================  ===========  ===========

The handoff counts about eight ``rx_clk`` cycles (CRC compare,
dispatcher steps, descriptor push and the two-stage bus) and four
``core_clk`` cycles (pointer synchronizer and job issue). The merge collects a whole segment
before it sends the header word.

=============================================  ========================  ==========================
Whole 16 KB block of 3-byte matches            1 sequence a cycle (µs)   0.5 sequences a cycle (µs)
=============================================  ========================  ==========================
transfer CRC and handoff                       0.12                      0.12
header stage (budget)                          22.67                     22.67
5,461 sequences decoded                        72.82                     145.64
last segment published, collected and sent     3.81                      3.81
total                                          99.42                     172.23
=============================================  ========================  ==========================

The single path meets 120 µs, and the pair path only shortens the decode.
A 16 KB block whose length tables are not RLE decodes at 0.5 sequences a
cycle and misses 120 µs by 52 µs.

A 16 KB frame of eight compressed 2 KB blocks, each with new tables,
makes the header stage the slower stage. It runs one block ahead, so the
frame takes the handoff, eight header-stage blocks, the decode of the
last block (683 sequences at one a cycle, 9.1 µs) and the last segment.

=========================  ===========================  ====================
Header-stage cycles        Table-building blocks that   Eight blocks (µs)
per block                  fit in 120 µs
=========================  ===========================  ====================
1,700 (budget)             4                            194.4
1,048 (largest measured)   7                            124.8
=========================  ===========================  ====================

The controller's encoder must therefore build new tables in at most four
blocks of a frame for the 120 µs figure to hold. The chapter "Interface"
gives this limit to the controller under "Controller rules".

Resources
---------

The table lists each unit with the estimate of the requirements, the
planned block RAM and the figures of the out-of-context runs recorded in
``runs/`` (each unit synthesized, placed and routed alone at seed 1).
LUT figures of the runs are nextpnr's TRELLIS_COMB counts unless marked
LUT4, which are Yosys counts.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 8 8 8 36

   * - Unit
     - Count
     - LUT each (estimate)
     - EBR each (estimate)
     - EBR each (planned)
     - MULT each
     - Synthesized, each
   * - Inbound link
     - 1
     - 2,600
     - 4
     - 4
     - 0
     - 2,378 LUT4 for ``rx_align``, ``rx_framer`` and ``rx_dispatch``
       (commit 5a7668a). ``rx_phy`` not run
   * - Frame parser, frame buffer, table builders
     - 3
     - 2,300
     - 12
     - 15
     - 0
     - 8,921 and 3 DP16KD for ``hdr_stage`` (commit 078dfab). Frame
       buffer (12 DP16KD) not run
   * - Huffman decoder and literal buffer
     - 3
     - 2,400
     - 12
     - 12
     - 0
     - not yet run
   * - FSE decoder
     - 3
     - 6,500
     - 6
     - 8
     - 0
     - 14,730, 419 DPR16X4 and 4 DP16KD (commit 3883f56)
   * - Executor and window
     - 3
     - 2,800
     - 8
     - 8
     - 0
     - 8,323 and 8 DP16KD (commit 93ca291)
   * - XXH64 checksum
     - 3
     - 1,200
     - 0
     - 0
     - 30
     - 5,595 and 30 MULT18X18D for the whole ``segmenter``
       (commit fea77d4). Output FIFO 2 DP16KD
   * - Outbound link
     - 1
     - 2,600
     - 4
     - 6
     - 0
     - not yet run
   * - Register bus, counters, error log, flash
     - 1
     - 1,800
     - 2
     - 2
     - 0
     - 1,397 LUT4 for the four control modules (commit 5a7668a). No flash
       controller exists
   * - Total
     -
     - 52,600
     - 124
     - 141
     - 90
     - 119,801 LUT4, 125 DP16KD and 90 MULT18X18D for the whole design
       from a working tree that matches no single commit, not placed
       (run record "Whole-design synthesis and pack")

The units run so far already exceed the device. Three header stages, FSE
decoders, executors and segmenters alone come to 3 x 37,569 = 112,707
TRELLIS_COMB against the 83,640 of the LFE5U-85F, before the Huffman
decoders and both links. The FSE decoder takes 2.3 times its estimate and
the executor 3 times.

Known issues
------------

Missed targets, failing tests and parts not yet built are kept in one
list, under "Known issues" in the README, each with its reason and best
figure.
