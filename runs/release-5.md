# Release checks, fifth run

`make release` ran on two clean clones side by side: 4108653 with `RELEASE_CHECKS="synth timing
crossings pack"` and `-j4` (build/rel-4108653-pnr, the place and route of runs/pnr-10.md), and
a52ab46 with `RELEASE_CHECKS="synth coverage netlist-smoke four-state rates"`
(build/rel-a52ab46-sim). a52ab46 has the RTL of 4108653 and adds the scenario `tx_unlock_last`
and the `tx_merge_tb` sweep. Both started at 22:14 and 22:16 UTC and ended at 23:28 and 23:26.

| Check | Result | Line |
|---|---|---|
| synth | pass | 183 DP16KD, 57,416 LUT4, 60 MULT18X18D, 37,240 TRELLIS_FF |
| timing | FAIL | release rule (committed seed 1 and one other meet): NOT met, core_clk 51.58 to 56.65 MHz of 75 (runs/pnr-10.md) |
| crossings | pass | every listed crossing on seed 1 within its bound, largest 2.70 ns against 8.0 ns |
| pack | pass | seed 1, 2,351,919 bytes, a bitstream that does not meet timing |
| coverage | pass | 4,161 of 4,322 RTL lines, 96.3% against 90%, 27 scenarios passed |
| netlist smoke | pass | `PASS tb_top short: 52 transfers, 116 segments, 52 frames ended (0 LINK_LOST, 0 flush segments ignored), 0 losses, 7026 words held at rx pause, 0 tx pauses, 649.5 us` |
| four-state | pass | every output known for 400 ref_clk cycles from 100 cycles after reset |
| rates | FAIL | 23 met, 46 missed, none unmeasured |

The rate results are line for line those of runs/release-4.md (f1f37a1). The netlist smoke test
runs the synthesized netlist, so it is the one simulation in which the Huffman stream's mapped
carry cells decode, and its `short` scenario holds Huffman literals sections.

```
MISS top literals_4_5bit_16k: 88.42% of the line against 89.46% fed, at least 76.68% over 6 frames; 913 words of rx pause with the tx pair ready
MISS latency lengths_log9_16k: first byte 24.4 us against 50, whole block 200.1 us against 120
```

## Not checked

Release 1.0 is not made, because no seed meets timing, so `make flash-image` was not run on a
release bitstream. The netlist smoke test runs the `short` scenario only.
