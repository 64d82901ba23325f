# Whole design, first place and route

After the area round (runs/pnr-1.md) the whole design at 1e76d5b was synthesized
(`make synth`, 11 min 6 s) and placed and routed on two seeds side by side, each with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed N \
  --json zstd_offload_top.json --lpf constraints/zstd_offload.lpf --report report.json
```

No allow-fail option was given, so nextpnr ended with exit code 1 on the missed clocks after
routing; the figures below are from its logs (`scripts/pnr_summary.py`). Placement took about
17 minutes and routing (router1) about 30 minutes on each seed.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 74,094 (88%) | 83,640 |
| TRELLIS_FF | 30,239 | 83,640 |
| TRELLIS_RAMW | 1,320 | 10,455 |
| DP16KD | 140 | 208 |
| MULT18X18D | 60 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 37 | 365 |

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 75 MHz | 50.10 MHz | 51.59 MHz |
| rx_clk | 125 MHz | 105.50 MHz | 97.53 MHz |
| tx_clk | 125 MHz | 51.83 MHz | 49.10 MHz |
| ctrl_clk | 50 MHz | 67.84 MHz | 68.29 MHz |

nextpnr printed no hold violation on either seed. It prints that section only when it finds
a violation, so the absence is read as none. The largest routed delay of any clock pair was
4.15 ns (ctrl_clk to rx_clk, seed 2), inside every crossing bound of the clock plan.

Worst paths, seed 1:

```
tx_clk:   clk-to-q 4.85 Source tx_merge.staging.0.0.DOA2 ... 8.65 ns logic, 10.64 ns routing (19.29 ns)
core_clk: clk-to-q 5.05 Source gen_engine[2].engine.literals.lane[3].literals.storage.0.1.DOB13
          ... Sink gen_engine[2].engine.literals.lane[0].literals.storage.0.0.ADB13
          8.78 ns logic, 11.18 ns routing (19.96 ns)
rx_clk:   rx_align.word -> rx_framer.finish, 2.77 ns logic, 6.71 ns routing (9.48 ns)
```

Causes. The tx_clk path starts at an unregistered block RAM output in the merge's staging
buffer (4.85 ns clock to out) and runs through the 64-bit CRC into a flop. The core_clk path
runs from the Huffman decoder's literal FIFO output through the stream logic back to the
FIFO read address, a combinational loop through the executor's `lit_take` that no
out-of-context run timed, because the unit's ports were not constrained. The rx_clk path is
the framer's end-of-transfer decision. Fixes for the next run: register the staging buffer
output or split the CRC over two cycles, cut the literal FIFO's read address from `lit_take`
with a registered read request, and register the framer's word compare.

Not run: seeds 3 and 4, and the placement picture (the SVG that nextpnr draws carries no
cell names; later runs dump the placement with scripts/dump_placement.py).
