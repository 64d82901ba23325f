# fromenty-zstd

Production FPGA image of a three-engine Zstandard decompression offload for an
LFE5U-85F, speed grade 7, CABGA554. Frames arrive over an 8-lane LVDS link at
500 Mb/s per lane, are decoded by one of three engines on a 75 MHz engine clock,
and leave as tagged segments over a 16-lane LVDS link. An SPI register port
gives identity, status, counters and the error log.

The design is described in `doc/` (reStructuredText, contents in `doc/index.rst`):
the specification, the clock and reset plan, the link and engine formats, the
interface (ports, registers, timing budgets, controller rules), the pin and bank
plan, the protocol models, the reference model's vector files and the design
review table. Run records are in `runs/`.

## Build and test

Test command: `make ci`

`make ci` runs the checks listed in `tests/ci_checks.txt` side by side and ends
with one `N passed, N failed` line. A check listed in `tests/known_misses.txt`
is still run, and its failure is reported as a listed miss; a listed check that
passes fails the run, so the list stays true. `.ci/run` installs the Debian
packages that the checks use (`rumur`, `python3-pytest`, `python3-zstandard`,
`python3-docutils`, `zstd`, `librsvg2-bin`) and checks that the machine image
provides Yosys with `read_slang`, nextpnr-ecp5, Verilator and Icarus Verilog.
The `zstandard` package named in the requirements is used as Debian's
`python3-zstandard`, so no other package registry is needed.

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design |
| `make model-test`, `make generator-test` | reference model and frame generator tests against libzstd |
| `make cases`, `make cases-check` | write the short test frames into `tests/cases/`, or check them |
| `make tb-unit-fse`, `tb-unit-hdr`, `tb-unit-huf`, `tb-unit-exec` | unit testbenches against the model's vectors |
| `make engine-sim`, `make tb-top` | engine testbenches and the self-checking top-level testbench |
| `make rate-family FAMILY=f`, `make latency-family FAMILY=f`, `make latency-draw CASE=c DRAW=n` | a rate family's unit rates and line occupancy at 4 KB, or its 16 KB latency, against the required figures; `latency-draw` runs the latency check on another draw of one rate case |
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make crossings` | structural check of every clock crossing of the flattened design against the clock plan's table |
| `make hdr-area`, `make fse-ooc`, `make huf-ooc`, `make exec-ooc`, `make exec-ooc-literal-path` | unit area and out-of-context timing |
| `make model` | Murphi models of the frame life cycle (outside CI, about 3.5 min) |
| `make pnr` | place and route on four seeds side by side, with each engine's block RAMs and multipliers bound to its rows (`scripts/floorplan.py`), and the seed summary, which fails a log without its hold report (outside CI) |
| `make area-report` | synthesis with the hierarchy kept and the size of every unit against the flat pack (outside CI) |
| `make release` | every release check from committed files (outside CI) |
| `make flash-image` | golden and update images with their jump table for the configuration flash, from routed bitstreams (outside CI) |
| `/usr/bin/python3 scripts/mutate.py run` | planted faults from `tests/mutations.tsv`, each of which a check must catch |

`build/` may be a link to a folder outside the checkout; every stage can be
rebuilt from committed files.

## Status

Figures come from the commit and run named beside them. The logic was last changed at
4108653, which mends a TX PLL unlock inside a last segment and brings the Huffman
decoder back to 100 MHz out of context (runs/tx-unlock-1.md, runs/huf-ooc-3.md). Release
1.0 is not made, because no clock of the engines or links meets its target on the full
device (runs/pnr-10.md). The RTL text of `tx_merge` and `huf_stream` changed after
4108653 (e1c8488, dcbd744), and a yosys equivalence proof of each against its form
before the change passed (runs/equiv-refactor-1.md), so the figures of 4108653 stand.
`make ci` on a clean clone of 26ee510 with an empty home folder ran 64 checks in 405 s:
43 passed and 21 failed as listed misses, and none failed otherwise.

| Item | State | Figure and source |
|---|---|---|
| Reference model, frame generator, libzstd cross-check | met | `make model-test`, `make generator-test` in CI |
| Frame life cycle model-checked | met | `make model`: 526,445 and 378,656 states, no error, seven broken variants fail (doc "Protocol models") |
| Unit testbenches (FSE, header stage, Huffman, executor) | met | every case in `tests/cases` (57 short cases, 64 short Huffman sections at every literals position) and the 4 KB rate cases, two seeds each, in CI; 272 of 272 each at 6d0f3f8 (runs/pin-faults-1.md) |
| Top-level testbench, 27 scenarios | met | `make tb-top` in CI, 27 of 27 at 4182c6b (tb/top/README.rst) |
| Every reset alone, mid-traffic and with a first access | met | scenarios `resets`, `reset_alone`, `tx_unlock`, `watchdog` (runs/resets-1.md) |
| Error paths | met | window parity, watchdog last segment, incomplete and over-log Huffman trees, blocks over the block limit in the header stage and the executor (runs/hdr-reject-1.md, runs/hdr-reject-2.md, runs/exec-7.md); scenarios `parity`, `watchdog`, `counters` |
| Faults found at the pins of 2e7fdc0 and d3cd4b3 | mended | twelve faults, each with a test or check that failed before its mend: short Huffman sections, lane groups, full descriptor queue, `IDLE_B` slip, tag reuse after a flush, retrain cutting a segment, crossings from logic, pack and miss checks (runs/pin-faults-1.md, design review P1 to P9); a TX PLL unlock inside a last segment counted `GOOD` (scenario `tx_unlock_last`, runs/tx-unlock-1.md), the Huffman decoder below 100 MHz on seed 1 (runs/huf-ooc-3.md) and the log-9 family's figure passed by further draws (runs/lengths-log9-2.md), design review P10 to P12 |
| Counters and error log against the model | met | scenario `counters`, 45 frames, every error status (runs/resets-1.md, runs/exec-7.md) |
| No wrong content under a correct segment CRC | met in simulation | byte parity from the output FIFO to the merge, failed segments sent with the complement CRC and counted; planted bits refused in `parity` and `tx_merge_tb` (runs/integrity-1.md); the `page_return` failure traced to a FIFO room rule fixed at 98752e7 (runs/page-return-1.md) |
| Configuration flash update, refusal of the golden region, reboot | met in simulation | scenario `flash` (runs/flash-controller.md); device fallback unchecked |
| Flash image with golden image and jump table | built, not run on a release bitstream | `make flash-image` (runs/flash-image.md) |
| Planted faults | met | `scripts/mutate.py run` in CI |
| Every port pinned with its I/O standard | met | `scripts/check_pins.py` in CI |
| Rate checks that fail on a miss | met | 37 rate and latency checks in CI; on the RTL of 4108653 16 met and 21 missed with the figures of f1f37a1, each listed with its figure in `tests/known_misses.txt`; a listed check that printed a `FAIL` line or no `MISS` line fails CI |
| Sequence rate, 1.48 a cycle | not met | 1.00 at best, 0.50 on offset tables above log 6 and predefined length tables (`tests/known_misses.txt`), and 0.33 on length tables above log 6 whose states read bits (runs/lengths-log9-2.md) |
| Outbound fill, 1,000 MB/s | not met on sequence blocks | line 34.1 to 68.9% on the sequence families at 4108653; the literal-only families meet their line rule (no RX pause with the TX pair ready, occupancy within one frame in 19 of the feed) at 4 KB, 97.32% and 86.69% at 4108653 against floors of 92.43% and 81.83% (runs/literal-line-2.md) |
| Latency, 50 µs first byte and 120 µs whole block | partly met | first byte met on every frame; whole block met on 12 of 21 frames at a52ab46 (`literal_matches_16k` 76.2 µs, `front_tables_16k` 92.3 µs), missed on the sequence families on offset tables above log 6 and predefined or log-9 length tables (152.5 to 200.1 µs) and on `table_blocks_16k` (144.5 µs); `lengths_log9_16k` is bounded at 244.56 µs, with 198.83 to 201.77 µs on 300 draws and 232.72 to 232.95 µs on its slowest corners (runs/lengths-log9-2.md) |
| Latency derivation | met | the fill, checksum finish and table hand-over are derived; a 16 KB first block needs 0.852 sequences a cycle at the header budget; `docs-test` compares the script with the specification (runs/latency-derivation-2.md) |
| Engine units at 100 MHz out of context | partly met | Huffman decoder 103.98 to 107.97 MHz on seeds 1 to 5 at aab455a, its hand-mapped cells proven equal to the RTL by `make huf-equiv` in CI (runs/huf-ooc-3.md), executor 103.07 to 109.69 (fa294a8, runs/exec-7.md); header stage 94.08 to 99.55 (fa294a8), FSE decoder 83.62 to 87.36 (785c738), literal path with its buffer 98.60 to 104.59 (2ce9868, runs/lit-buffer-1.md) |
| Link units out of context at 166 and 125 MHz | not met on `tx_merge` | rx units joined 167.64 to 174.58 MHz (4bdc6f2, runs/rxctl-ooc-2.md); `tx_merge` 114.80 to 123.61 MHz on seeds 1 to 4 at 1c8169a, against 108.81 to 116.48 at d3cd4b3 (runs/tx-unlock-1.md) |
| Logic at most 80% of the device | not met | 82,238 of 83,640 cells (98%) at 4108653 (runs/pnr-10.md); bbbaf92 packed to 84,187 and did not place (runs/pnr-8.md) |
| Block RAM at most 196 | met | 183 DP16KD at 4108653 |
| Place and route on four seeds, every clock met | not met | 4108653: core_clk 51.58 to 56.65 MHz of 75, rx_clk 101.21 to 118.05 of 125, tx_clk 103.53 to 111.98 of 125, ctrl_clk 76.75 to 80.79 of 50, no hold violation (runs/pnr-10.md); best core_clk so far 58.97 MHz at 639b79d (runs/pnr-7.md) |
| Hold analysed on every routed seed | met | read from nextpnr's final timing report, 0 violations on every seed routed; the summary fails a log without that report (runs/hold-1.md) |
| Engines kept together on the die | met without regions | each engine's block RAMs and multipliers bound to its rows, middle 90% of each engine within 29 to 42 rows (runs/floorplan-1.md, doc "Floorplan") |
| Clock crossings bounded in the routed delays | met | every listed crossing on seed 1 of 4108653, largest 2.70 ns against 8.0 ns (runs/release-5.md) |
| Clock crossings from registers | met | `make crossings` in CI: every synchronizer takes a register of its source clock, and every crossing of the flattened design is in the clock plan's table; it failed on engine busy and the receiver's aligned flag at 2e7fdc0 (runs/pin-faults-1.md) |
| Inbound lane skew, 8,300 ps budget | met | 8,333 ps reach at e3ff9dd (runs/link-align-2.md); lane 0 7,970 to 7,990 ps behind or ahead of the others from a device reset, only the first transfer lost, scenario `lane_groups` |
| Output bank clock skew | not bounded | no device figure; 100 ps a side assumed (runs/link-io-2.md) |
| WATCHDOG_LIMIT minimum, events never dropped | met | 32,768 cycles against 27,369 for the longest valid frame (margin 5,399 cycles, 72.0 µs), whose first term is the bound of `lengths_log9_16k`, 18,342 cycles (runs/lengths-log9-2.md); transfer events wait in dispatcher registers (runs/rxctl-limits-1.md) |
| Requests that meet on one address or resource | specified | 24 rows in doc "Interface", 6 without a scenario |
| Line coverage of the RTL by the top-level testbench | met | 96.3% (4,161 of 4,322 lines) on 27 scenarios, `make release` on a clean clone of a52ab46 (runs/release-5.md) |
| Four-state run on the synthesized netlist | met | every output known for 400 ref_clk cycles, `make release` on a clean clone of a52ab46 (runs/release-5.md) |
| Netlist smoke test | met | `short` on the netlist of a52ab46, 52 frames ended, `make release` (runs/release-5.md) |
| Full-length rate runs | run, missed | 23 met and 46 missed at 16 KB, none unmeasured, `make release` on a52ab46, the same lines as f1f37a1 (runs/release-5.md) |
| Dictionary support (second release) | not started | |

## Known issues

This is the project's one list of misses, failing or unbuilt parts and known
weaknesses. No target has been eased.

1. Timing is not met on the full device, and release 1.0 is not made. At 4108653
   (runs/pnr-10.md) core_clk reaches 55.76, 56.65, 51.58 and 53.30 MHz on seeds 1 to 4
   against 75 MHz, rx_clk 101.21 to 118.05 MHz and tx_clk 103.53 to 111.98 MHz against
   125 MHz; ctrl_clk meets. Three rounds with fixes (registered boundaries at 639b79d,
   runs/pnr-7.md; bound block RAMs and multipliers, runs/floorplan-1.md; the literal
   buffer and half-rate descriptor slices at e6ddd44, runs/pnr-8.md) took the best
   core_clk from 55.09 to 58.97 MHz and back to 55.88 at 98% fill; the fault mends of
   f1f37a1 and 4108653 aimed at no path. The worst core_clk path runs from the sequence
   fetch through the frame buffer arbiter's request and grant, 79% routing; that request
   and grant is not registered. tx_clk fails inside `tx_merge` and rx_clk on a reset routed into an
   engine. No bitstream meets timing.
2. Logic is 98% of the device against the 80% limit. The hierarchy-kept
   synthesis of 6309606 put the five decode units of an engine at 23,219 cells
   against a budget of 18,672 (runs/area-hier-1.md). Since then the registered
   boundaries (about 3,300 cells, runs/pnr-7.md), the output check (462) and the
   literal buffer (538 an engine) were added, while the header stage went from 6,424
   to 6,232 cells and the Huffman decoder from 7,805 to 7,629. The design of bbbaf92
   packed to 84,187 TRELLIS_COMB of 83,640 and no seed found a legal placement
   (runs/pnr-8.md); 4108653 packs to 82,238 (runs/pnr-10.md). Dictionary support's tenth
   more logic does not fit.
3. The header stage (6,232 cells) and the Huffman decoder (7,615 at aab455a) are each about twice
   their share. The four Huffman stream loops alone take 3,945 cells, and no single part
   of the header stage dominates. A Huffman fill of two entries a row saved about 1,000
   cells but took 1,043 cycles at an 11-bit index and lost the 11-bit literal line
   (83.6%), so it was undone (runs/huf-area-3.md, runs/hdr-area-3.md).
4. Out of context the FSE decoder reaches 83.62 to 87.36 MHz (785c738) and the header
   stage 94.08 to 99.55 MHz (fa294a8), against the 100 MHz aim. The literal path through
   the literal buffer reaches 98.60 to 104.59 MHz (2ce9868). `tx_merge` reaches 114.80 to
   123.61 MHz on four seeds against 125 at 1c8169a, limited by the read queue's fill count
   through `take` and the flush decision into the queue front; at d3cd4b3 it gave 108.81 to
   116.48, and the drop from the 124.60 to 131.27 of 6208a95 was not traced
   (runs/tx-unlock-1.md). The Huffman decoder meets 100 MHz on seeds 1 to 5 (aab455a), but
   its table fill paths lie within 0.4 to 0.8 ns of the period and one intermediate form
   gave 99.03 MHz on seed 2 (runs/huf-ooc-3.md).
5. The FSE pair loop misses 75 MHz in three structurally different forms: 37.09,
   40.56 and 46.24 MHz at best (runs/fse-pair-1.md to fse-pair-3.md), so 1.48
   sequences a cycle is missed on every sequence family.
6. One sequence a cycle on every table state was built in three forms and none is in
   the product. All tables in distributed RAM reached 57.34 to 60.67 MHz at 6,299 cells
   (runs/fse-ooc-8.md), offset successors in banks 75.09 to 83.58 MHz at 4,433 cells
   with 0.815 sequences a cycle at worst (runs/fse-ooc-9.md), and the offset row as the
   loop register 59.40 to 62.20 MHz at 4,534 cells with 0.999 (runs/fse-ooc-10.md). The
   product decoder takes two cycles a sequence on offset tables above log 6 and on
   predefined length tables, and three on length tables above log 6 whose state reads
   bits, which puts those families' 16 KB blocks at 152.5 to 200.1 µs against 120.
   `lengths_log9_16k` is bounded at 244.56 µs: at most 5,440 sequences of three cycles,
   the header stage at its budget and 322 cycles of rest. 300 draws left after 198.83 to
   201.77 µs and its corners without quiet length states after 232.72 to 232.95 µs; the
   rest term is measured, not derived, and no frame had the full 5,440 sequences
   (runs/lengths-log9-2.md). The need of 0.852 a cycle is met only by the slowest form. Starting each frame as its pages arrive, which would lower the
   need to about 0.63, was not built.
7. Outbound fill misses 1,000 MB/s on every sequence family: 67.6 to 68.9% of the line
   at one sequence a cycle, because the executor then gives 2.71 to 2.99 B a cycle
   against 4.44. A two-lane executor was not kept (5,156 cells, runs/exec-2.md).
8. `table_blocks_16k` (four table-building blocks at positions 0, 5, 6 and 7 with
   log-8 offset tables) leaves after 144.5 µs. The controller rule of the interface
   chapter no longer allows that arrangement, but the frame stays listed.
9. The controller's limit on table-building blocks depends on where they lie: among
   eight 2 KB blocks at most three, or four with block 7 among them, and never five
   (doc "Interface", section "Blocks with new tables"). RLE length tables count towards
   it, so a frame of five minimum-match blocks with RLE lengths is outside the rule. The
   bound rests on the header budget and on hand-over waits read from the RTL, not
   measured (runs/latency-derivation-2.md).
10. `literals_4_5bit_16k` pauses the inbound link 913 words with the TX pair ready (88.42%
    against 89.46% fed at a52ab46, runs/release-5.md), probably because a 5-page frame
    waits for six free pages; not probed. A device short of the feed by less than one frame in 19 passes the
    literal line check; the unit rate checks of the same family cover that case
    (runs/literal-line-2.md).
11. The output check misses an even number of flipped bits in a byte, a word displaced
    by an even number of places that is not a whole number of FIFO or staging laps, and
    damage in the sender's output register. A damaged header length or epoch is refused,
    but later segments are then cut at the wrong words until a device reset; not tested
    (runs/integrity-1.md).
12. The skew between the edge clock trees of output banks 2 and 3 has no figure in
    Trellis, nextpnr or the technical note, and one edge clock per bank does not route,
    so 100 ps a side is assumed (runs/link-io-2.md). nextpnr has no timing path on the
    250 MHz edge clocks; they are covered by the link testbenches and the interface
    budgets only (runs/hold-1.md).
13. Lanes in two groups 8.0 to 8.5 ns apart are first aligned on the wrong group, so the
    first transfer after a device reset ends `LINK_LOST` (scenario `lane_groups`). The I/O
    figures come from Trellis speed-7 cell timing where it has them and are assumed
    elsewhere; the SPI budget still uses an assumed input route, and the routed pin figure
    of 12.76 ns would leave 12 ns of margin instead of 23.
14. The hold figure is a count of violations; nextpnr prints no worst hold slack.
15. The golden-image fallback is not shown: no bitstream meets timing, and there is no
    model of the device's configuration logic. The update image sits at address 0 and
    the golden image at 0x200000, because the device loads address 0 first
    (runs/flash-image.md). `FLASH_MBIT` is not checked against the flash ID, and
    `reboot_n` must be wired to `PROGRAMN` on the board.
16. The watchdog expiry is tested only below its minimum, through a testbench force. The
    dispatcher's event refusal path is never driven by a scenario. Six meetings of
    requests in the interface table have no scenario.
17. The checksum finish holds the content stream 51 to 62 cycles a frame on 4 KB frames
    (runs/exec-3.md).
18. The unit testbenches grant one frame-buffer request a cycle, unlike the engine's
    arbiter, so their Huffman rates overstate an engine's. `tb-unit-hdr` runs only the
    4 KB rate frames, so full-size table builds are not in CI. No rate check runs 2 KB
    literal-only frames.
19. The Huffman decoder's hand-mapped selects and position adder sit under `ifdef
    SYNTHESIS` beside empty declarations of LUT4, PFUMX, L6MUX21 and CCU2C that Yosys
    replaces, and every testbench runs the plain RTL. `make huf-equiv` proves the stream's
    mapped form equal to the plain one with cell models of its own for the LUT cells and
    the installed Yosys model of CCU2C; the unit's netlist is not simulated, and the
    netlist smoke test runs one scenario (`short`).
20. Each unit's reset copy still drives its whole unit through one `rst` port, far above
    32 loads. The frame-buffer request and grant and the header's table write ports with
    `huf_free` and `fse_free` are not registered at the unit boundary, because they need
    a protocol change (runs/pnr-7.md).
21. Region constraints on engine logic do not legalise in useful time with this
    nextpnr: the static placer's refinement loops on a hard block that a swap pushed out
    of its region, and HeAP's legaliser gives up on cells spread far from their band. The
    floorplan binds only block RAMs and multipliers, and engines 0 and 1 have 61 block RAM
    sites each (runs/floorplan-1.md).
22. CI took 405 s from a clean clone at 26ee510, within its twenty-minute aim;
    whole-design synthesis and pack is its longest check.
23. `scripts/mutate.py` needs a git checkout, and its table pins rows by line number.
24. A TX PLL unlock cuts the segment being sent, and the merge reports no segment that
    sees `tx_gear_rst` up to the third `tx_clk` edge after its CRC word leaves the
    merge, so its frame ends `LINK_LOST` in the device's record as at the pins (scenario
    `tx_unlock_last`). Limit: the gearing reset is asynchronous to `tx_clk`, and the
    merge does not see an unlock in the half cycle after that edge; the specification
    states its outcome in chapter "Interface", row "Outbound gearing reset during a
    segment". No scenario is written to place an unlock inside that half cycle, and the
    PLL simulation model drops lock only on a reference edge. What the device sends
    after the clock returns is not checked, `tx_merge_tb` reads the report FIFO's write
    port inside the design, and the unlock scenarios ran on seed 1 only. The plain
    `retrain` command of the top-level testbench turns its outbound receiver off for the
    pattern, and the loopback stand-in of `tb-top-selftest` still models a retrain as
    losing the rest of the segment.
25. The dispatcher sees only a full flag from each descriptor queue. The engine of the
    transfer in reception, and for five `rx_clk` cycles an engine whose push has not shown,
    are left out of the choice whatever their free slots, so transfers fewer than eight
    idle words apart never go to the same engine (scenario `queue_full`). The Murphi
    dispatch model has no descriptor slots or full-flag lag, so it could not find the lost
    descriptor.
26. The in-flight table ends the tags of a flushed epoch in a sweep that can run about
    1.3 µs past the return of `accept`, so `OPEN_TAGS` and a counter snapshot in that
    window can still show them; a reused tag is ended at its start. An end report closes a
    tag whatever its epoch, which only the flush time keeps apart from a new start. The
    counters against the pins are checked only in `flush_reuse`, `tx_retrain` and
    `tx_unlock_last`.
27. `make crossings` does not match reset-synchronizer sources against the table's signal
    names, does not scan asynchronous resets of ordinary flops or pins into ordinary flops,
    allows one inverter in front of a synchronizer, and accepts held buses and RAM
    crossings by ownership only.
28. After a bad start word the framer still raises realign for two or three cycles; the
    aligner now takes it once. Only the top-level `lane_groups` scenario drives that
    pattern, because `rx_eye_tb` gives a single realign pulse. The link error count has no
    register and is read in simulation through a bound monitor.
29. Dictionary support, the second release, is not started.
