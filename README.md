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
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make model` | Murphi models of the frame life cycle (outside CI, about 3.5 min) |
| `make pnr` | place and route on four seeds side by side, with the seed summary (outside CI) |
| `make release` | every release check from committed files (outside CI) |
| `/usr/bin/python3 scripts/mutate.py run` | planted faults from `tests/mutations.tsv`, each of which a check must catch |

`build/` may be a link to a folder outside the checkout; every stage can be
rebuilt from committed files.

## Status

Figures come from the commit and run named beside them. `make ci` on 4b8e5ad,
the last change to the design, ran 22 checks with 22 passed and no listed miss in
13 minutes on an otherwise idle machine.

| Item | State | Figure and source |
|---|---|---|
| Reference model, frame generator, libzstd cross-check | met | `make model-test`, `make generator-test` in CI |
| Frame life cycle model-checked | met | `make model`: 526,445 and 378,656 states, no error, seven broken variants fail (doc "Protocol models") |
| Unit testbenches (FSE, header stage, Huffman, executor) | met | every case in `tests/cases` and the 4 KB rate cases, two seeds each, in CI |
| Top-level testbench, 14 scenarios | met | `make tb-top` in CI |
| Planted faults | met | 4 of 4 caught by `scripts/mutate.py run` in CI |
| Every port pinned with its I/O standard | met | `scripts/check_pins.py`: 37 port bits on 65 pins |
| Whole design fits the device | met, narrowly | 73,114 of 83,640 logic cells (87%) at 33d611d, runs/pnr-3.md |
| First place and route | done, timing not met | core_clk 50.1 MHz of 75, tx_clk 51.8 of 125, rx_clk 105.5 of 125, ctrl_clk 67.8 of 50 at 1e76d5b, runs/pnr-2.md |
| Line coverage of the RTL by the top-level testbench | met at 7bc2d38 | 95.7% (runs/release-1.md) |
| Four-state run on the synthesized netlist | met at 7bc2d38 | no unknown output after reset (runs/release-1.md) |
| Rates (4.44 B a cycle, 1.48 sequences a cycle) | not met | see the known issues |
| Latency (50 µs first byte, 120 µs whole block) | partly met | first byte met by derivation; whole block missed on slow paths |
| Flash update and golden image | not built | |
| Dictionary support (second release) | not started | |

## Known issues

This is the project's one list of misses, failing or unbuilt parts and known
weaknesses. No target has been eased.

1. Timing is not met on the full device (runs/pnr-2.md, 1e76d5b, seeds 1 and 2):
   core_clk 50.1 and 51.6 MHz against 75 MHz, tx_clk 51.8 and 49.1 MHz against
   125 MHz, rx_clk 105.5 and 97.5 MHz against 125 MHz. The three worst paths have
   since been cut and timed alone but not yet placed and routed again: the merge's
   staging RAM into the CRC (tx_merge alone 109.6 to 124.1 MHz against 166 MHz,
   runs/link-timing-1.md), the framer's end-of-transfer compare (197.2 MHz alone),
   and the loop from the Huffman literal FIFO through the executor's `lit_take` back
   to the FIFO address (the two units together 52.5 to 76.4 MHz against 100 MHz,
   runs/literal-path-1.md). The bitstream is therefore not packed, and seeds 3 and 4
   were not run. No floorplan is set: the three engines spread across the whole die
   (runs/pnr-3-placement.png), which lengthens the routes the plan meant to keep in
   bands.
2. Out of context, three engine units miss the 100 MHz target that leaves room for
   the full device: header stage 79.4 to 82.7 MHz (runs/hdr-area-1.md), FSE decoder
   83.6 to 87.4 MHz (runs/fse-area-1.md), Huffman decoder 84.7 MHz after the literal
   path change (seed 1, runs/literal-path-1.md; 94.0 to 102.4 MHz before it,
   runs/huf-area-1.md).
3. The FSE two-sequence pair loop missed 75 MHz after seven runs and five structures,
   best 58.0 MHz hand-mapped (runs/fse-ooc-7.md). It is removed from the product, so
   the 1.48 sequences a cycle target is missed: minimum-length-match blocks decode at
   1.00 sequence a cycle when the length states read no bits and every table log is
   6 or less, 3.00 B a cycle (675 MB/s for three engines).
4. Offset tables above log 6 (fifteen codes, offsets uniform over the history, the 44%
   case) decode at 0.50 sequence a cycle, because their rows come from block RAM a
   cycle late. `OFFSET_FAST_LOG=8` gives 1.00 but costs 5,245 logic cells at 77.9 MHz.
5. Predefined literal-length and match-length tables decode at 0.50 sequence a cycle
   against 1.08 required, because every such sequence reads state bits in two steps.
6. Two Huffman symbols per stream and cycle missed 75 MHz, best 55.8 MHz
   (runs/huf-ooc-1.md). One symbol per stream gives at most 4.00 B a cycle on
   literal-only blocks against 4.44 B (derived, not measured on the decoder alone).
7. Outbound fill follows from items 3 to 6: about 675 MB/s on minimum-match blocks and
   900 MB/s on literal-only blocks, against 1,000 MB/s (derived in the specification).
8. Whole-block latency on the slow paths misses 120 µs: 172 µs for a 16 KB block on the
   two-cycle path (163.5 µs with the measured header stage) and 245 µs on the
   three-cycle path (derived). An 8-block 16 KB frame with new tables in every block
   takes 122.4 µs even at one cycle a sequence; the header stage reaches its last
   descriptor at 8,206 cycles (runs/hdr-area-1.md). The controller rule of four
   table-building blocks per frame holds only on the fast path.
9. Engine area is over its budget of 18,500 logic cells: header stage 7,001 against
   3,500, Huffman decoder 7,205 against 4,500. The device is 88% full, which limits
   placement and timing.
10. The inbound lane aligner covers 3 bits of lane skew against the 8 ns (4-bit) board
    budget in the formats chapter; the skew budget in the interface chapter is -150 ps.
    Skew below one bit is not simulated.
11. The RX PLL phase search keeps the first phase that locks and does not centre in the
    eye, and the DELAYF taps are fixed, so the inbound margin can fall to about 167 ps.
12. Bank 2's output serializers take their slow clock from bank 3's divider; the skew
    between the two banks' edge clocks is not measured or bounded.
13. Every I/O timing figure in the interface chapter is assumed, and the ECP5 simulation
    models' behaviour (PHASESTEP, DELAYF step, ALIGNWD) was written without the vendor
    documents. The system PLL takes the reference over the clock network; its added
    jitter is not known.
14. nextpnr prints hold violations only when it finds some; a routed log without them
    is read as none. Crossing delays are read per clock pair, the largest only.
15. The TX PLL unlock path (a link loss that restarts only the gearing) is not
    simulated, because the reference that the TX PLL uses also feeds the system PLL.
16. The watchdog is exercised only in the engine testbench; no pin or register can force
    it at the top level. After a watchdog the failed frame's last segment says first
    segment and index 0 even when earlier segments were sent.
17. The window parity error path has no test.
18. The checksum finish holds the content stream for up to about 130 cycles a frame,
    which lowers the rate of small frames.
19. The executor's and Huffman decoder's port paths are not timed out of context, and
    `rx_dispatch` drops a transfer event when its queue is full (believed unreachable).
20. The block size is not checked against the window size, in the model or the RTL;
    libzstd rejects some frames that the device decodes.
21. Whole-design synthesis takes 11 to 24 minutes, so CI (13 minutes on an idle
    machine) runs past its twenty-minute aim when the machine is loaded.
22. The netlist smoke test, the full-length rate runs and the crossing check against a
    routed log have not been run through `make release`.
23. The configuration flash controller, the update and golden images and the flash
    registers are not built; the flash pins are held idle.
24. Dictionary support, the second release, is not started.
