# Executor, segmenter and output FIFO out of context, run 1

The executor and the segmenter were each synthesized alone with Yosys (`read_slang`, `synth_ecp5`) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, speed grade 7, CABGA554 (`--out-of-context --placer static`, seed 1) against 100 MHz, a third above the 75 MHz core clock. The output FIFO was run the same way against 125 MHz, the tx_clk frequency, on both of its clocks. Each run used syn/ooc/ooc.sh. `make exec-ooc` repeats the last run of all three units. It fails when a unit misses its frequency, when the executor window is not exactly 8 DP16KD, when the segmenter does not use exactly 30 MULT18X18D, when the FIFO is not 2 DP16KD, or when either FIFO pointer crossing has no routed delay or one of 8 ns or more.

## Executor

The first executor planned a whole cycle in one combinational pass: the queue head, the literal count against `lit_avail`, the copy source, the window room, both match limits, the pair decision and the new position. It reached 23.93 MHz on a 41.80 ns path of 179 steps. The intake also resolved and checked two sequences in the same cycle, so its repeat-offset and bound chain was nearly as long.

The plan was cut apart in steps, each run again:

- Sequences are registered with their partial sums, resolved against the repeat offsets a cycle later with every subtraction taken from registers, and checked against the running position and literal count in a third step.
- The two oldest commands moved from the queue into registers that carry their remaining counts. A cycle now copies either literals or matches, which keeps `lit_avail` off the match decision. Sequences with literals therefore take at least two cycles.
- Distances in the decision are cut to six bits, and each command register keeps its distance minus the window lag, so the window room needs no wide subtraction.
- Window read data and the lane and slot masks are registered one cycle ahead of the rotators.
- A pair's byte count comes from registers, the planned count is added last, and the derived fields of both command registers are formed before the refill select.
- The row limit that forces a waiting window write is registered.
- The intake picks its pushes one step after the bound checks.
- Short remainders of the current command count down in six bits.

| Commit | Step | Fmax (MHz) | Path (ns, steps) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| d3395ea | first version | 23.93 | 41.80, 179 | 7,682 | 1,136 | 8 |
| 22fc286 | staged intake, six-bit distances | 38.11 | 26.24, 99 | 7,778 | 1,225 | 8 |
| d6a86e7 | command registers, literal or match cycles | 49.79 | 20.08, 67 | 8,380 | 1,323 | 8 |
| 5a4bc7e | three-step intake, registered window data | 52.66 | 18.99, 69 | 8,037 | 2,006 | 8 |
| 9354e7d | window distance per command | 53.27 | 18.77, 51 | 8,192 | 2,113 | 8 |
| 59e16c4 | pair count from registers | 62.91 | 15.90, 55 | 8,343 | 2,113 | 8 |
| e0ab27a | first command's fields before the select | 68.37 | 14.63, 63 | 8,368 | 2,119 | 8 |
| 6a4983e | registered row limit | 60.01 | 16.66, 67 | 8,268 | 2,129 | 8 |
| 93ca291 | second command's fields before the select | 70.04 | 14.28, 65 | 8,323 | 2,129 | 8 |
| ac39de1 | intake push step after the bound checks | 70.29 | 14.23, 67 | 8,291 | 2,229 | 8 |
| 0684cc1 | six-bit countdown of short remainders | 74.22 | 13.47, 57 | 8,273 | 2,229 | 8 |
| cedc8b4 | candidate distances stepped before the select | 69.35 | 14.42, 59 | 8,328 | 2,229 | 8 |

The drop at 6a4983e came from a different placement, whose path ran from `current_ahead` through the match decision and the refill select into the pairable flag of the second command. The 93ca291 run had its path in the intake, from the running position through the bound checks and the push selection into the command queue, and ac39de1 moved it back to the plan. The cedc8b4 change shortens that path on paper but placed 5 MHz worse, and it was taken out again in ba3191b, whose executor sources equal 0684cc1. A rerun at ba3191b gave the same 74.22 MHz.

The 0684cc1 path starts at the window distance of the current command, passes the match decision, the consume and refill select, and ends in the window distance of the newly loaded command:

```
Fmax clk: 74.22 MHz against 100.00 MHz (FAIL)
TRELLIS_COMB    8273 of  83640
TRELLIS_FF      2229 of  83640
DP16KD             8 of    208
critical path posedge clk -> posedge clk: 13.47 ns, 57 steps
```

The executor misses 100 MHz and also misses the 75 MHz core clock out of context, by 0.14 ns (13.47 ns against 13.33 ns). Every remaining path runs through the single-cycle match and pair decision and the refill of the two command registers. Closing them needs that decision made a cycle ahead of the copy, which was not attempted in this run.

## Segmenter

The first segmenter reached 87.47 MHz. Its path selected a stripe word and fed it straight into the MULT18X18D of the multiply by PRIME64_2 (3.50 ns in the multiplier, 11.43 ns in all). The selected word is now registered. The next run reached 85.84 MHz on an 11.65 ns path from the segment decisions through the packer insert position into the byte buffer. Two packed words now wait between the packer and the FIFO port, so the packer no longer depends on the segment decisions, and the segmenter meets 100 MHz. Its sources have not changed since fea77d4.

| Commit | Step | Fmax (MHz) | Path (ns, steps) | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|
| d3395ea | first version | 87.47 | 11.43, 9 | 5,649 | 2,668 | 30 |
| 22fc286 | registered multiplier input | 85.84 | 11.65, 21 | 5,450 | 2,735 | 30 |
| fea77d4 | two waiting words | 109.88 | 9.10, 21 | 5,595 | 2,873 | 30 |

```
Fmax clk: 109.88 MHz against 100.00 MHz (PASS)
TRELLIS_COMB    5595 of  83640
critical path posedge clk -> posedge clk: 9.10 ns, 21 steps
```

## Output FIFO

The FIFO was run once, at 93ca291 (its source has not changed since d3395ea). Both clocks pass, and nextpnr reports the two pointer crossings as their own clock pairs. The figures hold for the unit alone. Its two sides will sit far apart in the engine bands and beside the transmit merge, so the crossings must be read again from the full-device report.

| Clock or crossing | Fmax or routed delay |
|---|---|
| rd_clk | 186.01 MHz |
| wr_clk | 149.25 MHz |
| rd_clk to wr_clk (read pointer into `read_pointer_sync`) | 1.25 ns |
| wr_clk to rd_clk (published pointer into `published_pointer_sync`) | 1.17 ns |

## Not checked

Only seed 1 was run. Paths from and to the ports are not timed out of context, and `lit_avail` reaches `lit_take` through logic. Both units use far more logic than the estimates in the requirements, which allow 2,800 LUTs for the executor and 1,200 for the checksum. Yosys reports 5,889 LUT4 for the executor and 4,241 LUT4 for the segmenter, and no breakdown by block was made.
