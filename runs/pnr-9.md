# Whole design after the fault mends, four seeds

The tree of f1f37a1 holds every RTL change made for the faults of runs/pin-faults-1.md: the
header stage's room tests after a seek, the Huffman stream's last-pair wrap, the aligner's
single realign, the framer's slip count, the dispatcher's slot rule with its push delay line,
the in-flight table's end of an older epoch at a new start, the deferred TX gearing reset, and
the registered busy and aligned levels before their synchronizers. No constraint or flow
setting changed. It was placed and routed by `make -j4 release RELEASE_CHECKS="synth timing
crossings pack"` on a clean clone (build/rel-f1f37a1-pnr), with each engine's block RAMs and
multipliers bound to its rows as in runs/pnr-8.md. Synthesis started at 18:20 UTC, and the
four seeds finished between 19:49 and 19:56; seed 1 spent 999 s in simulated annealing and
3,323 s in the router.

The pack checked by count (`scripts/check_utilisation.py`) has 82,144 TRELLIS_COMB of 83,640,
37,205 TRELLIS_FF, 183 DP16KD and 60 MULT18X18D, against 82,294 cells at e6ddd44.

| Clock | Target | e6ddd44 (runs/pnr-8.md) | f1f37a1 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 51.45 to 55.88 | 55.66 | 55.96 | 53.63 | 56.41 |
| rx_clk | 125 | 98.28 to 113.29 | 98.78 | 103.42 | 100.90 | 104.26 |
| tx_clk | 125 | 97.85 to 105.13 | 108.46 | 102.80 | 104.53 | 103.24 |
| ctrl_clk | 50 | 76.64 to 83.26 | 78.37 | 77.63 | 68.73 | 77.39 |

```
  $glbnet$core_clk                            55.66 MHz against   75.00 MHz  FAIL
  hold/min violations: 0
  meets every clock, hold and crossing bound: no
release rule (committed seed 1 and one other meet): NOT met
```

Every seed reports no hold violation. Every listed crossing is within its bound on seed 1,
the largest 4.05 ns (`ctrl_clk` to `tx_clk`, crossings 19 and 21) against 8.0 ns. The
bitstream of seed 1 packs (2,351,919 bytes) but does not meet timing.

The worst core_clk path is the one of runs/pnr-8.md: from the sequence fetch's valid flag
through its read pointer carry chain, the Huffman lane's frame buffer grant and the frame
buffer arbiter into the header stage's grant, 4.07 ns of logic and 13.89 ns of routing (77%)
on seed 1. That request and grant is still not registered at the unit boundary. rx_clk fails
on the reset of engine 0's descriptor queue read pointer synchronizer (1.08 ns logic, 9.04 ns
routing), and tx_clk inside `tx_merge` (2.37 ns logic, 6.85 ns routing). The added logic of
the mends is not on any of the four worst paths. The placement picture of seed 1 is
runs/pnr-9-placement.png.

Not run: other placer settings, the logic bands of `PNR_BANDS`, and any change aimed at timing,
because this round mended faults only.
