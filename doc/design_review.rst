Design review
=============

The plan was read by reviewers who had no part in it and who were given
only the requirements and the plan. Each finding below is a fault shown on
a concrete case. A second reading of the plan added cases S1 to S5, and the
protocol models added M4 and M5 (see the chapter "Protocol models").
Their other fault runs (M1 to M3, D1, D2) confirm rules that rows R3, R5
and R8 already carry and are named there. A row is closed only when the
test or run in its covering column exists in the repository and passes.
The states below are the result of ``make ci`` on the commit that holds
this table, and of the run records it names. "Open, missed" marks a fix
that was built and tried and whose target is listed as missed in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - R1
     - Pairs completed only when every first-sequence state width was at
       most 1. Minimum-length matches with offset codes 8 to 11 have 2-bit
       offset states, need 1.48 sequences a cycle and got 1.0 (675 MB/s).
     - high
     - Offset table in banks of distributed RAM covering every successor
       of a state up to width 5. The pair loop reached 58 MHz at best against
       75 MHz in seven runs, so it is removed from the product and the rate is
       listed as missed in the README.
     - ``tb-unit-fse`` rate lines on the 4 KB families; full-length rate
       runs at 16 KB
     - open, missed
   * - R2
     - The pair loop summed to 14.9 ns against 13.33 ns with an EBR output
       on it.
     - high
     - No EBR output on the loop. The loop still missed 75 MHz (best
       58 MHz hand-mapped) and was removed; the one-sequence decoder that
       replaced it reaches 83.6 to 87.4 MHz out of context.
     - runs/fse-ooc-1.md to fse-ooc-7.md, runs/fse-area-1.md; full-device
       run at 75 MHz (runs/pnr-2.md: 50.1 MHz)
     - open, missed
   * - R3
     - Ready at two free slots let the controller start a third 11-byte
       frame before ready could fall, and the frame found no room.
     - high
     - Transfers are at least 32 words with an idle between them. Ready
       means room for a largest frame and the round trip is budgeted below
       256 ns.
     - ``tb-top`` scenario ``threshold``, Murphi fault runs M1 and D1
     - closed
   * - R4
     - A forwarded clock lost in a 12 KB transfer cleared the only copy of
       its tag, and the tag never ended.
     - high
     - Tags are entered in the in-flight table in ``ctrl_clk``, and every
       loss ends with a ``LINK_LOST`` flush of every tag.
     - ``tb-top`` scenarios ``clock_loss`` and ``page_return``, ``make model``
     - closed
   * - R5
     - A retrain in segment 6 of 16 reset the merge, and the engine then
       sent segments 7 to 16 with good status to a reused tag.
     - high
     - Retrain resets only the TX gearing. Segments of an older epoch are
       discarded and every open tag gets one ``LINK_LOST`` last segment.
     - ``tb-top`` scenarios ``retrain`` and ``flush_races``, Murphi fault run M3
     - closed
   * - R6
     - A flipped length bit swallowed the next start word, and a flipped
       tag bit sent an error to another frame.
     - high
     - Start word CRC-8, bounded length, and every framing error takes the
       alignment-loss path.
     - ``tb-top`` scenario ``framing``
     - closed
   * - R7
     - A frame without a content checksum and with one flipped raw literal
       ended good on wrong data.
     - high
     - Such a frame ends ``UNCHECKED``, never ``GOOD``.
     - ``model-test``, ``tb-unit-exec`` case ``corrupt_unchecked_literal``,
       ``tb-top`` scenario ``unchecked``
     - closed
   * - R8
     - 4 KB frames held a 12 KB slot each, so five frames in flight gave
       about 880 MB/s.
     - medium
     - Twelve 2 KB pages per engine, a frame takes the pages it needs, and
       dispatch goes to the least-loaded engine.
     - full-length rate runs at 4 KB; ``make model`` fault run D2 (a page
       handed back early is written while owned)
     - open
   * - R9
     - Successor rows need the whole table, and one shared scratch made the
       header stage 53 µs and the first byte 60 µs.
     - medium
     - One scratch memory and one write port per FSE table kind, so the
       three builders run side by side.
     - ``tb-unit-hdr`` cycle lines; latency test on an idle device
     - open
   * - R10
     - Eight symbol reads a cycle use both ports of every symbol table, so
       up to 128 cycles per block are lost to the next block's table.
     - medium
     - With one Huffman symbol per stream and cycle the table write gap
       is gone, and literal-only blocks are limited to 4 B a cycle, which
       misses 4.44 B; listed in the README.
     - literal-only rate runs
     - open, missed
   * - R11
     - With 1 KB segments, header and CRC words take 1.54% of the line
       (2 of 130 words), so content reaches at most 98.46%.
     - medium
     - Fill is measured as link occupancy and the engine target stays
       4.44 B a cycle.
     - rate runs report occupancy and content rate apart
     - open
   * - S1
     - A good last segment sent while the controller could not read the
       outbound link, and start words sent after alignment was lost, left
       tags that were never answered.
     - high
     - Every loss sends a ``LINK_LOST`` last segment for all 64 tags before
       ready is shown again. The controller ignores tags it does not hold
       open.
     - ``tb-top`` scenarios ``retrain``, ``all_tags``, ``flush_races``
     - closed
   * - S2
     - Offsets in predefined mode (codes 3 to 5, state width 5) never
       paired, so legal minimum-length-match blocks ran at 1.0 sequence a
       cycle. The 1.56 bound ignored order: 56% eligible sequences that
       pair with each other give 1.39.
     - high
     - Bank reach extended to width 5 and the worst-order rate derived
       (1.64 sequences a cycle). The pair loop then missed 75 MHz and was
       removed, so predefined offsets decode at 1.00 sequence a cycle; listed
       in the README.
     - ``tb-unit-fse`` rate lines on ``of_predefined``; the specification's
       rate table
     - open, missed
   * - S3
     - A watchdog reset returned the output FIFO write pointer to 0 while
       the read pointer stayed, so stale words went out as a segment and
       queued frames were lost.
     - high
     - The watchdog resets only the decode pipeline. FIFO pointers,
       descriptor queue and page toggles are kept, the open segment is
       dropped, the frame ends ``WATCHDOG`` and the frames behind it are
       issued again.
     - engine smoke testbench watchdog case
     - closed
   * - S4
     - One transfer of 13 KB with a good CRC-8 took the alignment-loss
       path, failed eight good frames and never answered its own tag.
     - high
     - The tag is entered, the words are discarded by count and the frame
       alone ends ``OVERSIZE``.
     - ``tb-top`` scenario ``oversize``
     - closed
   * - S5
     - A 16 KB frame of eight compressed blocks, each with new tables,
       needs 13,600 header-stage cycles (181 µs) against 120 µs.
     - medium
     - Three FSE builders and the Huffman builder run side by side
       (1,012 to 1,048 cycles a full-size block). Eight such blocks still take
       122.4 µs; the specification derives the limit of four for the
       controller, which holds only on the fast decode path. Listed in the
       README.
     - ``tb-unit-hdr`` cycle lines; latency test
     - open, missed
   * - M4
     - A flush that did not wait for the ready round trip passed a tag
       that the controller then started, and the tag never ended.
     - high
     - The flush waits for the dispatcher's acknowledge and 320 ns.
     - ``make model`` fault run M4, ``tb-top`` scenario ``flush_races``
     - closed
   * - M5
     - ``accept`` and the epoch on separate synchronizers let a start word
       carry the new epoch while ``accept`` still read high.
     - high
     - ``accept`` and the epoch cross as one word through a handshake.
     - ``make model`` fault run M5, ``tb-top`` scenario ``flush_races``
     - closed

Review of the revised engine
----------------------------

The first build missed both rate loops and filled 87% of the logic cells,
so the Huffman decoder, the FSE decoder, the rate derivation and the
resource limits were revised. The revised plan was read against the
requirements and the first build's measured figures, with cases V1 to V5.
Rows N1 to N4 are faults found in the project's own checks and records at
the same time. Once the revised units were built, their chapters were read
again, with only the requirements beside them, and cases W1 to W11 were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - V1
     - Sixteen 4-bit codes under a table indexed by the longest code give
       one symbol a lookup, 4.0 B a cycle and 900 MB/s. A fixed 11-bit table
       written one entry a port-cycle takes 1,024 cycles, longer than the
       985 cycles between 4 KB literal-only frames.
     - high
     - The table is indexed by min(11, 2L) bits, so two short codes share
       a lookup, and the idle table set is written four entries a cycle, at
       most 512 cycles a table.
     - literal-only rate checks on flat 3-bit and 4-bit alphabets and mixed
       4- and 5-bit codes, at 4 KB in CI and 16 KB in ``make release``
     - open
   * - V2
     - Minimum-length matches with predefined length tables read 15 to 16.5
       bits a sequence, so the link feeds 727 to 800 MB/s, and no pair forms
       because the length states read bits: 675 MB/s.
     - high
     - The controller's encoder codes an all-equal length table in RLE
       mode (chapter "Interface", section "Controller rules"), so its
       minimum-match blocks pair. The predefined-length family stays a test
       family and its shortfall is listed with this arithmetic.
     - rate check on the predefined-length family
     - open
   * - V3
     - The revised pair loop still has the current entry read, the
       candidate read, the offset sum, the extraction and the final select
       in series, about 16 ns (62 MHz) with the first build's routing share.
     - high
     - The bare loop is built and timed first in forms that change what
       lies in series. After three structurally different forms miss
       75 MHz, the pair rate is listed with its best figure and limiting
       path, and one sequence a cycle on every table log is the floor.
     - out-of-context bare-loop runs on three seeds each, with critical
       path excerpts in ``runs/``
     - open
   * - V4
     - Two frames interleaved per engine need a second window, literal
       buffer and table set, about 243 block RAMs of 208, and a lone frame
       that never pairs decodes at half a sequence a cycle, 172 µs for a
       16 KB block.
     - high
     - Not built.
     - none needed
     - closed
   * - V5
     - A log-8 offset table held in registers costs about 6,000 LUT4 an
       engine to read, with the design already 6,202 cells over the 80%
       limit before the pair loop.
     - medium
     - Offset table in 32 distributed-RAM banks addressed by the baseline's
       high bits. The table-driven Huffman decoder and a header stage cut
       from its per-module report free the cells, and the resource table
       carries measured figures before and after.
     - out-of-context area runs per unit; whole-design utilization at or
       below 66,912 cells and 196 block RAMs
     - open
   * - N1
     - The FSE unit testbench only printed its rate lines, and the rate test
       asserted the derived misses, so CI passed with every rate target
       missed and no listed miss.
     - high
     - Rate checks compare measured cycles with the required rate of each
       family and fail on a miss; a family that misses is a listed miss.
     - rate checks in ``make ci`` (4 KB) and ``make release`` (16 KB)
     - open
   * - N2
     - The pair loop and the two-symbol stream loop were each dropped
       after one structure.
     - high
     - Three structurally different pair-loop forms are timed before the
       pair rate may be listed as missed, and the stream loop is rebuilt as
       a table lookup.
     - out-of-context run records of each form
     - open
   * - N3
     - The design was 87% full before the pair loop, and nothing kept an
       engine together: the placement showed the three engines interleaved
       across the die.
     - high
     - The header stage and the Huffman decoder were cut and retimed, but
       the design packs to 94%. A pre-place script (``scripts/floorplan.py``)
       places each engine in a horizontal band, but with its region
       constraints nextpnr's static placer did not finish its refinement in
       80 minutes and HeAP found no legal place for a carry chain, so the
       flow places without it by default (run record "Engine bands by region
       constraints").
     - whole-design place and route on four seeds with the placement
       picture
     - open, missed
   * - N4
     - The design with the link and literal path fixes had never been placed
       and routed.
     - medium
     - The design with the fixes was placed and routed on two seeds at
       cec5f18 and on four at 6309606 (run records "Whole design after the
       engine revision, seeds 1 and 2" and "Whole design at 6309606, four
       seeds"). tx_clk rose from 45.61 to 107.78 to 113.86 MHz; core_clk
       reaches 50.34 to 55.09 MHz and misses 75 MHz.
     - whole-design place and route records in ``runs/``
     - closed
   * - W1
     - Every sequence family misses 1.48 sequences a cycle: the decoder
       completes one sequence a cycle, so ``of_log8_codes_3_5`` (6.03 bits a
       sequence, fed at 2.95 sequences a cycle) gives 3.00 B a cycle, 675 MB/s
       and 68.6% of the line.
     - high
     - Three pair-loop forms reached 37.09, 40.56 and 46.24 MHz against
       75 MHz, so the pair rate is listed as missed with its best figure, and
       the rate checks fail on every sequence family as listed misses.
     - ``rate-*`` checks; specification section "Pair path"
     - open, missed
   * - W2
     - The unit runs add up to 89% of the logic cells before the pair loop,
       against the 80% limit (66,912), and the dictionary upgrade's tenth
       more logic would bring the device near 98%.
     - high
     - Header stage cut by structure; the one-cycle FSE decoder and the
       two-lane executor, which together put the device at 112%, are not
       in the product. The limit is still missed and listed.
     - ``synth-pack`` in CI; whole-design place and route records
     - open, missed
   * - W3
     - A 16 KB block of 5,460 three-byte matches and one four-byte match
       may use a match length table of log 9, and at two cycles a sequence
       it takes 145.6 µs before the header stage.
     - high
     - None built. Length tables above log 6 and predefined length tables
       take two cycles a sequence, and the frame is a listed miss.
     - ``latency-lengths_log9`` (listed miss)
     - open, missed
   * - W4
     - A 16 KB block of 4,096 sequences, each one literal and a 3-byte
       match, takes two executor cycles a sequence, 8,192 cycles
       (109.2 µs), and 120.9 µs with the table fill, checksum finish and
       output terms.
     - high
     - One plan step copies a sequence's last literals and the start of
       its match when the literals are fewer than the copy distance. The
       frame leaves after 76.0 µs at 404c305, with 4,160 executor cycles
       (run record "Executor with literals and match in one step, run 4").
     - ``latency-literal_matches`` check
     - closed
   * - W5
     - The one-cycle FSE decoder's loop closed at 57.34 to 60.67 MHz alone,
       while another section still claimed 83.62 to 87.36 MHz.
     - high
     - The product keeps the decoder that reaches 83.62 to 87.36 MHz alone
       (commit 785c738). Its figure at device fill comes from the whole-design
       place and route.
     - whole-design place and route records in ``runs/``
     - open
   * - W6
     - Literal-only 2 KB frames with 4-bit codes need 97.4% of the line,
       but each new Huffman table waits for a fill of up to 530 cycles, so
       they get 3.86 B a cycle (88.3%). The header stage budget of 1,700
       cycles a block allows only 2.41 B a cycle on 4 KB frames.
     - medium
     - The fill writes only the rows that a table of index K uses, 82
       cycles from commit to done at K = 8 instead of 530 (run record
       "Huffman decoder, fill by index width"). A header stage budget per
       content byte is not set, and no rate check runs 2 KB frames.
     - ``tb-unit-huf`` row count of every fill; listed in the README
     - open
   * - W7
     - The latency derivation leaves out the table fill, the checksum
       finish, the pipeline start and the header cycles of raw and repeat
       blocks, so its thresholds are not derived.
     - medium
     - The table fill, the checksum finish, the table hand-over and the
       header cycles of raw and repeat blocks are derived in the
       specification and in ``scripts/rate_bounds.py``, whose figures
       ``docs-test`` compares. The pipeline start and frame buffer waits
       are not derived, and the latency checks measured them at 1.3 to
       3.3 µs.
     - ``latency-*`` checks including ``front_tables_16k``; ``docs-test``
       (run records "Latency derivation, run 1" and "run 2")
     - open
   * - W8
     - With four descriptors queued, a table set could be written while a
       queued block still uses it.
     - medium
     - No fault. The chapter "Link and engine formats", section "Table
       write ports", lets the header stage write a set only while the
       decoder's ``free`` (``huf_free``, ``fse_free[k]``) is high, that is
       after the decoder has switched to the last committed set.
     - ``tb-unit-hdr`` and ``engine-sim`` on the table-building cases
     - closed
   * - W9
     - Unit figures disagreed between sections: FSE decoder cells and
       block RAMs, Huffman decoder block RAMs, the block RAM total and the
       budget total.
     - medium
     - The resource table gives one measured figure per unit, from the
       commit and run it names.
     - specification section "Resources"
     - closed
   * - W10
     - The controller codes an all-equal length table in RLE mode in every
       block, as libzstd does, and every RLE table counts towards the limit
       of four table-building blocks, so a frame of five minimum-match blocks
       breaks one of the two rules.
     - low
     - The limit is now derived per block position with the table
       hand-over. Among eight 2 KB blocks the controller may send at most
       three table-building blocks, or four with block 7 among them, and
       never five. RLE tables still count, so a frame of five minimum-match
       blocks with RLE lengths is outside the rule.
     - ``latency-front_tables``; ``docs-test`` checks that the bound allows
       exactly the arrangements of the rule
     - open
   * - W11
     - The feed formula min(1.48, 17.8 / b) leaves the literal bits out of
       ``b``, so on blocks with literals it overstates what the link feeds by
       about 30%.
     - low
     - The top-level occupancy checks measure the fill with the inbound
       link at full rate, which includes every bit of the frame.
     - ``rate-*`` checks
     - open

Top-level completeness
----------------------

These cases were found when the units that the requirements name were
checked for a test at the top level, through the pins.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - T1
     - No flash controller existed, so an update could not be written
       and nothing kept the golden image from being erased.
     - high
     - Flash controller on the SPI register port with read ID, read, page
       program, sector erase, status poll and a reboot request, which
       refuses any erase or program of the golden region and logs it. The
       device's fallback to the golden image cannot be simulated and is
       listed as unchecked.
     - ``tb-top`` scenario ``flash``; ``make flash-image``
     - open
   * - T2
     - The TX domain reset was exercised only at start-up, the engine
       pipeline reset had no way in from the pins, and the TX PLL unlock was
       never simulated.
     - high
     - ``WATCHDOG_LIMIT`` register, and every reset tested alone, in
       mid-traffic and with an access in its first cycle; a TX PLL unlock
       is simulated with a reference that keeps the system PLL locked. After
       the unlock the merge waits for 40 idle words, so that the controller
       realigns before the loss flush.
     - ``tb-top`` scenarios ``resets``, ``reset_alone``, ``tx_unlock``,
       ``watchdog``
     - closed
   * - T3
     - The watchdog's last segment said first segment and index 0 after
       earlier segments had been sent, a block larger than the declared
       window decoded as good, the window parity path had no test, and the
       dispatcher's event queue dropped an event when full.
     - high
     - The last segment carries the next index; such a block ends
       ``FORMAT`` in the RTL and the model; a simulation hook stores bad
       parity; a monitor fails any run whose event meets a full queue, and
       the queue's bound of 4 is derived in the formats chapter.
     - ``tb-top`` scenarios ``watchdog``, ``parity``, ``counters``;
       ``tb-unit-hdr`` cases ``corrupt_block_over_window``,
       ``corrupt_literals_over_window``
     - closed
   * - T4
     - The aligner covered 3 bits of lane skew against the 4-bit budget,
       the phase search kept the first phase that locked, bank 2's
       serializers took their slow clock from bank 3's divider, and every
       I/O figure was assumed.
     - medium
     - Phase sweep that settles in the middle of the common eye, lanes
       aligned from their own edge steps, both output banks on one bridged
       edge clock, and the I/O figures from the Trellis speed-7 timing
       where it has them. 7,833 ps of lane skew is covered against
       8,300 ps, and the tree skew between the two banks has no figure.
     - ``tb-top`` scenario ``skew``; ``txtop-sim`` bench ``rx_eye_tb``
     - open, missed
   * - T5
     - No counter or error log entry was checked against the model at the
       top level, and the checksum finish held the content stream about
       130 cycles a frame.
     - medium
     - 44 frames of every error status the top level can produce, with
       every counter and log entry compared with the model. The finish now
       holds the stream 51 to 62 cycles a 4 KB frame.
     - ``tb-top`` scenario ``counters``
     - closed
   * - T6
     - The netlist smoke test, the full-length rate runs and the crossing
       check against a routed log had never run through ``make release``.
     - medium
     - Run on 6309606 (run record "Release checks, second run"): the
       four-state run, the crossing check and the netlist smoke test pass,
       the last after a fix to the netlist block RAM model, and the
       full-length rates miss as listed.
     - ``make release``
     - closed

Review of the closure plan
--------------------------

After the rate work the whole design packed to 94% of the logic cells and
routed core_clk at 50 to 55 MHz, so the plan gained its closure rules
(registered boundaries, engine units at 100 MHz out of context, the 80% area
limit and engine bands). That plan was read against the requirements with
cases C1 to C4. Rows K1 to K8 are faults in the project's own records and
checks found at the same time, and rows K9 to K14 come from a reading of the
revised header stage, Huffman decoder and executor chapters, given only the
requirements and those chapters.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - C1
     - No FSE form met both the clock and the whole-block limit. The
       one-cycle form ran at 57 to 61 MHz alone, and the product form takes
       two cycles a sequence above log 6, so a 16 KB block of minimum matches
       with a log-8 offset table leaves after about 157 µs.
     - high
     - Two more one-cycle forms were built beside the product. Offset
       successors in banks read at the baseline row give 0.815 sequences a
       cycle at worst at 75.09 to 83.58 MHz alone (4,433 cells), and the
       offset row as the loop register gives 0.999 at 59.40 to 62.20 MHz
       (4,534 cells). With the Huffman fill and the checksum finish counted,
       the need is 0.852 a cycle at the header budget, so only the slower
       form meets it. The product keeps the 83.62 to 87.36 MHz decoder, and
       starting frames as their pages arrive was not built.
     - run records "FSE decoder out of context, form 9" and "form 10";
       ``latency-*`` checks; run record "Latency derivation, run 2"
     - open, missed
   * - C2
     - The Huffman two-cycle fallback gives one symbol a lookup on 6-bit
       codes and a first byte of 52.0 µs on a literal-led frame.
     - high
     - Not needed. The one-cycle stream loop reaches 102.67, 102.46 and
       103.04 MHz alone at 45b6c98 with both table sets in one length RAM, a
       look register shifted by the length and hand-mapped selects, and every
       literal-only rate and latency frame is met.
     - run record "Huffman decoder, out of context, run 2"; ``rate-literals_*``
       and ``latency-literals_*`` checks
     - closed
   * - C3
     - The header stage had no cycle limit, and one FSE builder spreading
       the three tables in turn takes about 2,700 cycles a block.
     - medium
     - The budget stays 1,700 cycles a block. The offset builder now also
       builds the Huffman weight decoding table, in place of a fourth
       builder, and the three spreads still run side by side. The longest
       full-size block takes 1,158 cycles.
     - ``tb-unit-hdr`` cycle count; ``latency-front_tables``; run record
       "Header stage area, third round"
     - closed
   * - C4
     - The 80% limit was justified by "a fuller device does not close", yet
       the upgrade's permitted tenth takes the device to 88%.
     - high
     - The limit is stated as a judgement, dictionary support is budgeted at
       about 5 points of logic, and every whole-device run records the slack
       of every clock. The design is at 98% of the logic cells and meets no
       engine clock, so the margin for the upgrade is negative.
     - whole-device run records ``pnr-7`` and ``pnr-8``
     - open, missed
   * - K1
     - Local area rounds did not reach the budget. The header stage and the
       Huffman decoder stay at about twice their share of about 7,300 cells
       together.
     - high
     - Shared offset builder, registered timing paths and the symbol list
       in block RAM. The header stage went from 6,424 to 6,232 cells and the
       Huffman decoder from 7,805 to 7,629, after a two-entry fill that saved
       about 1,000 cells was undone because it lost the 11-bit literal line.
     - run records "Size of every instance in the whole design", "Header
       stage area, third round", "Huffman decoder, area, run 3"
     - open, missed
   * - K2
     - One sequence a cycle on every table log was tried in one form only,
       and ten latency frames missed the whole-block limit.
     - high
     - Two more forms (C1). Since the joined literal step the latency misses
       are the sequence families on offset tables above log 6 and
       predefined or large length tables, and ``table_blocks_16k``.
     - ``latency-*`` checks, ``tests/known_misses.txt``
     - open, missed
   * - K3
     - The Huffman decoder and the FSE decoder missed the out-of-context aim
       that leaves room for the full device.
     - high
     - The Huffman decoder meets 100 MHz (C2). The FSE decoder stays at
       83.62 to 87.36 MHz, and no one-cycle form reached it.
     - ``make huf-ooc-seeds``; run records of FSE forms 9 and 10
     - open, missed
   * - K4
     - No path was fixed after the last whole-device run, whose worst
       core_clk paths ran from the descriptor fan-out and engine control to
       units a third of the die away.
     - high
     - Registered boundaries between units, from the dispatcher and to the
       merge, one reset copy a unit and replicated descriptor pointers
       (639b79d), then a literal buffer between the Huffman decoder and the
       executor (54a89e1). core_clk rose from 50.34 to 55.09 MHz to 50.57 to
       58.97 MHz, and the worst path moved to the literal take. With the
       buffer, at 98% of the logic cells, it reaches 51.45 to 55.88 MHz and
       the worst path ends at the frame buffer's request and address, which
       is still not registered.
     - run records ``pnr-7`` and ``pnr-8``
     - open, missed
   * - K5
     - Wrong content under a correct segment CRC disappeared without a
       known cause.
     - high
     - The output FIFO judged its room a cycle late after a close, fixed at
       98752e7 before the top level was first committed. Neither the frame
       checksum, taken before the FIFO, nor the segment CRC, taken after
       it, could catch it. Every output word now carries byte parity with
       its index parity and FIFO laps to the merge, and a segment with a
       failed word leaves with the complement of its CRC and its frame ends
       ``PARITY``.
     - ``tb-top`` scenarios ``page_return``, ``output_room`` and ``parity``;
       run records "Output FIFO room and the page_return failure, run 1" and
       "Output check, run 1"
     - closed
   * - K6
     - The engines were not kept in bands. With region constraints the
       static placer's refinement did not finish and HeAP found no legal
       place for a carry chain.
     - medium
     - The refinement spins on a block RAM that a swap put outside its
       region, and HeAP's legaliser gives up on cells spread far from their
       band. Each engine's block RAMs and multipliers are bound to its own
       rows before placement, which keeps each engine within 29 to 42 rows,
       and logic regions are applied only on request.
     - run record "Engine bands that nextpnr can legalise"; placement
       picture of ``pnr-8``
     - closed
   * - K7
     - The hold figure was read as zero when nextpnr printed no hold line.
     - medium
     - The seed summary reads hold from the routed log's final timing
       report, where nextpnr lists hold violations only when there are any,
       and fails on a log without that report or with a line it cannot
       parse.
     - ``make pnr-summary-selftest``; run record "Hold analysis in the seed
       summary"
     - closed
   * - K8
     - The literal-only line checks sat at the feed ratio and moved a point
       with the latency of the frames at the window edges, so they could
       not judge their families.
     - medium
     - Over a window of frames 4 to 21 the device must never pause the
       inbound link while the outbound pair is ready, and the occupancy must
       reach the fed share times n / (n + 1). A device slowed on purpose
       fails the check.
     - ``rate-literals_4bit``, ``rate-literals_4_5bit``, ``release-selftest``;
       run record "Literal-only line occupancy, run 2"
     - closed
   * - K9
     - A Huffman fill of two entries a row takes 1,043 cycles at an 11-bit
       index, longer than the 731-cycle frame period of ``literals_11bit_4k``,
       which fell to 83.6% of the line.
     - high
     - The fill writes four entries a row again from two block RAM copies
       of the rank pairs, 531 cycles at an 11-bit index.
     - ``rate-literals_11bit`` (100.00%)
     - closed
   * - K10
     - The executor chapter doubled the copy distance after every cycle,
       also after a joined step, which gives ``XEFDEFX`` for one literal
       ``X``, offset 3 and match length 6 after ``ABCDEF``. The RTL doubles
       only after a match step.
     - medium
     - The chapter now states the rule of the RTL, which was right: copy
       distance and step length are defined apart, both are held after a
       joined step, and the row is rotated by the full distance's low bits.
       Case ``overlaps_after_literals`` sweeps offsets 2 to 15 with every
       shorter literal run and longer matches, and an executor that doubles
       after a joined step fails it and nine older cases.
     - ``tb-unit-exec``, ``engine-sim`` (run record ``exec-8``)
     - closed
   * - K11
     - The latency derivation left out the first block's Huffman fill and
       the checksum finish, so a 16 KB first block needs more than the
       0.780 sequences a cycle derived.
     - medium
     - Both terms are in the latency table. The need is 0.852 a cycle at
       the header budget and 0.785 at the measured 1,158 cycles.
     - ``docs-test``; run records "Latency derivation, run 1" and "run 2"
     - closed
   * - K12
     - The limit on table-building blocks depends on where they lie. Eight
       2 KB blocks whose first four build tables take about 148 µs.
     - medium
     - Frame bound by its worst table-building block with the table
       hand-over, and a controller rule on block positions in the interface
       chapter.
     - ``latency-front_tables`` (92.2 µs); ``docs-test``
     - closed
   * - K13
     - An FSE-coded Huffman weight description above accuracy log 6 would
       overwrite the 64-entry weight table.
     - low
     - No fault. The header stage has rejected it since fa16df2, and a case
       now shows it.
     - ``tb-unit-hdr`` case ``corrupt_huffman_log``
     - closed
   * - K14
     - The header stage's block check on literals plus three bytes a
       sequence misses a block whose matches alone pass the block limit.
     - low
     - The frame start descriptor carries the block limit, and the
       executor holds each block's decoded size to it.
     - ``tb-unit-exec`` and ``engine-sim`` cases
       ``corrupt_block_matches_over_content_size`` and
       ``corrupt_block_matches_over_window``
     - closed

Faults found at the pins
------------------------

Rows P1 to P9 are faults shown by driving the pins of the top level at
2e7fdc0, and rows P10 to P12 faults shown at d3cd4b3, each traced to its
cause in the RTL, the flow or the documents. Every row has a test or check that fails on
the old design and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - P1
     - A Huffman literals section of a few bytes ended ``FORMAT``. The
       header stage tested the room for the sequences header, and a cycle
       later the jump table room, from the reader position before its seek
       back to the section end.
     - high
     - Room tests wait until the seek has been taken.
     - ``tb-unit-hdr``, ``engine-sim`` on ``tests/cases/short_huffman``
     - closed
   * - P2
     - A last one-symbol pair whose code sum passed bit 63 in lane 0 set the
       Huffman stream overrun, although the stream was consumed exactly
       (about one random frame in 150 after an 11-bit table).
     - high
     - The wrap of that pair is left to the end compare.
     - ``tb-unit-huf`` on ``tests/cases/short_huffman``
     - closed
   * - P3
     - With lane 0 about 8 ns behind the other lanes, every transfer ended
       ``LINK_LOST``. The framer's realign lasted two cycles, so the
       aligner flipped its lane-0 choice twice and never tried the other
       candidate.
     - high
     - Each realign is taken once.
     - ``tb-top`` scenario ``lane_groups``
     - closed
   * - P4
     - A transfer started one to seven idle words after the push that
       filled an engine's descriptor queue went to that engine, because the
       full flag shows a push five ``rx_clk`` cycles late. The descriptor
       was dropped and the frame never ended.
     - high
     - The engine in reception and an engine whose push has not shown count
       as full, for the engine choice and for ready alike. A simulation
       check stops any push into a full queue.
     - ``tb-top`` scenario ``queue_full`` (one, three and seven idle words)
     - closed
   * - P5
     - ``IDLE_B`` after a good transfer's CRC word counted as two link
       errors, and the second hid the good transfer, so two such slips lost
       the alignment.
     - medium
     - The expected idle word follows the word received, and the slip is
       counted with the CRC verdict.
     - ``tb-top`` scenario ``idle_slip``
     - closed
   * - P6
     - A tag reused on the first ready sample after a flush was passed as
       current by the end-of-epoch sweep, so its old frame was neither
       counted nor logged.
     - medium
     - A start on a tag still open from an older epoch ends the old frame
       first.
     - ``tb-top`` scenario ``flush_reuse``
     - closed
   * - P7
     - A retrain on the TX pair reset the outbound gearing in the middle of
       a segment, so the controller received a cut segment while the device
       counted the frame with its own status.
     - high
     - The retrain resets the gearing only after the merge has been idle
       for eight ``tx_clk`` cycles, and the merge starts nothing meanwhile.
       A TX PLL unlock still cuts the segment in flight (README known
       issues).
     - ``tb-top`` scenario ``tx_retrain``
     - closed for retrain, open for unlock
   * - P8
     - Engine busy (a combinational OR) and the receiver's aligned flag (a
       state compare) reached ``ctrl_clk`` synchronizers from logic, which
       can glitch.
     - medium
     - Both are registered in their own clock first.
     - ``make crossings``, a structural check of every crossing in CI
     - closed
   * - P9
     - The pack check passed 84,187 cells of 83,640, and a listed CI miss
       passed whatever made it fail, a run that was never measured included.
     - medium
     - The pack compares used and available counts. A listed check stands
       as its miss only with ``MISS`` lines and no ``FAIL`` line.
     - ``utilisation-selftest``, ``run-checks-selftest``
     - closed
   * - P10
     - A TX PLL unlock inside a frame's last segment left the device
       counting the frame ``GOOD`` with no log entry, while the controller
       saw the segment cut and ended the tag ``LINK_LOST``. The merge sent
       the rest of the segment into the held gearing and reported it.
     - high
     - A segment that sees ``tx_gear_rst`` on any ``tx_clk`` edge up to
       the third after its CRC word leaves the merge is never reported,
       so the flush of the unlock's loss ends its frame ``LINK_LOST``. An
       unlock in the half cycle after that edge is a stated limit of the
       interface row "Outbound gearing reset during a segment".
     - ``tx_unlock_last``, ``tx_merge_tb``
     - closed
   * - P11
     - After the mend of P2 the Huffman decoder missed 100 MHz out of
       context on the committed seed (97.84 MHz), on the path from a step
       RAM through two LUT levels and the position adder's carry.
     - medium
     - The position adder is mapped by hand into carry cells that select
       the advance themselves (105.06 MHz), and ``huf-equiv`` proves the
       mapped cells equal to the plain RTL.
     - ``huf-ooc`` (run record "Huffman decoder, out of context, run 3"),
       ``huf-equiv``, ``huf-equiv-selftest``
     - closed
   * - P12
     - The whole-block figure of ``lengths_log9_16k`` (201.70 µs, the
       slowest of 17 draws) and the watchdog term taken from it were
       passed by further draws of the family (202.06 µs).
     - medium
     - The family is bounded from the FSE decoder's three cycles a
       sequence at 5,440 sequences, 18,342 cycles (244.56 µs), and the
       watchdog term takes the bound.
     - ``test_specification_watchdog``, ``test_lengths_log9``, 360 frames
       (run record "Draws of the log-9 length family, run 2")
     - closed
