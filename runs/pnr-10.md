# Whole design after the cut-segment and Huffman adder mends, four seeds

The tree of 4108653 holds two RTL changes over f1f37a1: `tx_merge` reports no segment that a
gearing reset cut, with its end reports in a three-stage line and a report FIFO whose registered
full flag keeps four entries spare (runs/tx-unlock-1.md), and the Huffman stream's position
adder is mapped by hand into carry cells (runs/huf-ooc-3.md). No constraint or flow setting
changed. It was placed and routed by `make -j4 release RELEASE_CHECKS="synth timing crossings
pack"` on a clean clone (build/rel-4108653-pnr), with each engine's block RAMs and multipliers
bound to its rows as in runs/pnr-8.md. Synthesis started at 22:14 UTC and the four seeds
finished between 23:17 and 23:28; seed 1 spent 1,118 s in simulated annealing and 2,200 s in
the router.

The pack checked by count has 82,238 TRELLIS_COMB of 83,640 (98%), 37,240 TRELLIS_FF, 183
DP16KD and 60 MULT18X18D, against 82,144 cells at f1f37a1.

| Clock | Target | f1f37a1 (runs/pnr-9.md) | 4108653 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 53.63 to 56.41 | 55.76 | 56.65 | 51.58 | 53.30 |
| rx_clk | 125 | 98.78 to 104.26 | 102.91 | 118.05 | 101.21 | 101.77 |
| tx_clk | 125 | 102.80 to 108.46 | 103.53 | 103.70 | 111.98 | 111.69 |
| ctrl_clk | 50 | 68.73 to 78.37 | 79.28 | 80.79 | 76.75 | 80.01 |

```
  $glbnet$core_clk                            55.76 MHz against   75.00 MHz  FAIL
  hold/min violations: 0
  meets every clock, hold and crossing bound: no
release rule (committed seed 1 and one other meet): NOT met
```

Every seed reports no hold violation. Every listed crossing is within its bound on seed 1, the
largest 2.70 ns (`ctrl_clk` to `rx_clk`, crossings 7 and 9) against 8.0 ns. The bitstream of
seed 1 packs (2,351,919 bytes) but does not meet timing.

The worst core_clk path on seed 1 runs from engine 1's sequence fetch through the frame buffer
request and grant into the address of a frame buffer block RAM, 3.84 ns of logic and 14.11 ns of
routing (79%), the path of runs/pnr-9.md. rx_clk fails on the reset of engine 0's descriptor
queue read pointer synchronizer into a clock enable of `rx_align` (1.09 ns logic, 8.63 ns
routing), and tx_clk inside `tx_merge`, from the queue front through the flush decision (2.16 ns
logic, 7.49 ns routing). The seed-to-seed spread (core_clk 51.58 to 56.65 MHz) is as wide as
any change between the two trees, and no path of the worst four passes the changed logic. The
placement picture of seed 1 is runs/pnr-10-placement.png.

Not run: other placer settings, the logic bands of `PNR_BANDS`, and any change aimed at timing,
because this round mended faults only.
