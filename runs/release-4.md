# Release checks, fourth run

`make release` ran on two clean clones of f1f37a1 side by side, one with `RELEASE_CHECKS="synth
timing crossings pack"` and `-j4` (build/rel-f1f37a1-pnr, the place and route of
runs/pnr-9.md), the other with `RELEASE_CHECKS="synth coverage netlist-smoke four-state rates"`
(build/rel-f1f37a1-sim). Both started at 18:20 UTC; the first ended at 19:57, the second at
19:48. Every check of the release ran on this commit.

| Check | Result | Line |
|---|---|---|
| synth | pass | 183 DP16KD, 57,334 LUT4, 60 MULT18X18D, 37,205 TRELLIS_FF |
| timing | FAIL | release rule (committed seed 1 and one other meet): NOT met, core_clk 53.63 to 56.41 MHz of 75 (runs/pnr-9.md) |
| crossings | pass | every listed crossing on seed 1 within its bound, largest 4.05 ns against 8.0 ns |
| pack | pass | seed 1, 2,351,919 bytes, a bitstream that does not meet timing |
| coverage | pass | 4,143 of 4,304 RTL lines, 96.3% against 90%, 26 scenarios passed |
| netlist smoke | pass | `PASS tb_top short: 52 transfers, 116 segments, 52 frames ended (0 LINK_LOST, 0 flush segments ignored), 0 losses, 7026 words held at rx pause, 0 tx pauses, 649.5 us` |
| four-state | pass | every output known for 400 ref_clk cycles from 100 cycles after reset |
| rates | FAIL | 23 met, 46 missed, none unmeasured |

Against runs/release-3.md (bbbaf92) the rate list gained `front_tables_16k`, which meets, and
the coverage run now takes the 26 scenarios of CI. Every sequence family still misses 1.48 sequences a cycle at
16 KB, and the nine latency frames that missed before miss again with the same figures (152.5
to 200.1 µs). Mixed 4/5-bit literals give 88.42% of the line against 89.46% fed and pause the
inbound link 913 words with the TX pair ready (868 at bbbaf92), so their line check fails; the
other three literal families meet 100%.

```
MISS top literals_4_5bit_16k: 88.42% of the line against 89.46% fed, at least 76.68% over 6 frames; 913 words of rx pause with the tx pair ready
MISS latency lengths_log9_16k: first byte 24.4 us against 50, whole block 200.1 us against 120
met  latency front_tables_16k: first byte 16.7 us against 50, whole block 92.3 us against 120
```

## Not checked

Release 1.0 is not made, because no seed meets timing, so `make flash-image` was not run on a
release bitstream. The netlist smoke test runs the `short` scenario only.
