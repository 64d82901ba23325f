# Header stage out of context

The header stage (`hdr_stage` with `hdr_reader`, `hdr_ncount`, `hdr_fse_build`, `hdr_spread_ram` and `hdr_huf_build`) was synthesized, placed and routed alone to measure its size and clock limit before the engine is assembled. `make hdr-ooc` repeats the last run through the shared out-of-context script. Yosys runs `read_slang` and `synth_ecp5 -top hdr_stage`, then nextpnr-ecp5 runs with `--85k --package CABGA554 --speed 7 --out-of-context --placer static`, a 100 MHz constraint and seed 1. The constraint is a third above the 75 MHz core clock. The target fails unless the three spread memories map to DP16KD and the constraint is met. It fails at present.

## Runs

Every run used seed 1. Distributed RAM stayed between 198 and 202 TRELLIS_RAMW cells throughout.

| Run | Source | Change before the run | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | e501dbf without `no_rw_check` | first run | 45.47 | 26,439 | 9,676 | 0 |
| 2 | working copy before a49e2c2 | spread memories in block RAM, two-word reader window | 44.47 | 9,100 | 1,975 | 3 |
| 3 | fa16df2 | shared count and rank updates, registered bit views for the count decoders | 64.61 | 8,676 | 2,001 | 3 |
| 4 | a5a14bc | block, literals, tree and jump table checks split over two cycles | 68.24 | 8,377 | 2,124 | 3 |
| 5 | 5436cff | count decoder outputs registered | 69.13 | 8,587 | 2,158 | 3 |
| 6 | 7295097 | captured tree read through a two-stage window | 71.01 | 8,635 | 2,240 | 3 |
| 7 | ab062f7 | weight counts and symbol write-out pipelined | 75.53 | 8,893 | 2,259 | 3 |
| 8 | 1c32d66 | fourth FSE write-out stage, reader bit count in a register | 75.89 | 8,415 | 2,373 | 3 |
| 9 | 016bd4d | count decoder end tests registered | 74.44 | 8,415 | 2,377 | 3 |
| 10 | 6517e48 | block end and literals section end registered before their checks | 77.93 | 8,424 | 2,408 | 3 |
| 11 | c78427f | header and jump table room checks registered, reader count sums formed beside the refill decision | 81.96 | 8,854 | 2,411 | 3 |
| 12 | 078dfab | long-code bit of the count decoder passed to the reader as a late carry | 82.41 | 8,921 | 2,411 | 3 |

## Causes and fixes

In run 1 Yosys mapped the three spread memories to flip-flops (`using FF mapping for memory hdr_stage.match_length_table.spread_ram.storage`), which accounts for most of the 26,439 cells. Each memory has a write port on each side and a read port, and Yosys would not accept the read-during-write behaviour across the two ports. The forward and backward spread walks never write the same state, and the state pass only reads after both walks have ended, so the memory carries `no_rw_check` and maps to one DP16KD per table kind.

The first reader held a 64-bit bit window and shifted it by any amount on both refill and consume. Synthesized alone at e501dbf it took 1,846 LUT4. It now holds two words and a bit pointer, with a byte view for the headers and an 11-bit view for table descriptions. Indexed updates of the weight counts and ranks had become 99-bit bitwise multiplexers, so they now share one incrementer and one rank register port.

Every later run removed the path that nextpnr reported. In order these were the captured tree read (RAM, 32-to-1 shift and count decoder in one cycle), the count decoder feeding the table lists, the literals header with three adders in series, the weight count update feeding the canonical sums, the reader bit count derived from its pointer, the block and section end sums feeding their checks, the room checks feeding the reader's consume select, and the count decoder's code length feeding the reader's sums. Each fix placed a register in the path and cost cycles. Table descriptions now take a count every second cycle, the captured tree is read at one count every third cycle, and the header and section checks take an extra cycle each.

## Last run

Run 12 (078dfab) reports:

```
Fmax clk: 82.41 MHz against 100.00 MHz (FAIL)
TRELLIS_COMB    8921 of  83640
TRELLIS_FF      2411 of  83640
TRELLIS_RAMW     202 of  10455
DP16KD             3 of    208
critical path posedge clk -> posedge clk: 12.13 ns, 57 steps
Info: 4.50 ns logic, 7.64 ns routing
```

The critical path now lies in the Huffman builder, from the weight description's count decoder through its compare and remaining-count sums. Routing is 63% of it. The slack histogram of this run puts about 170 endpoints below -0.44 ns at 100 MHz, the worst at -2.1 ns, and up to 240 more between -0.44 ns and +0.13 ns. The remaining paths are spread across the parser's check and update logic rather than in one loop.

## Not met and not checked

The 100 MHz constraint is not met. The last run leaves 7.4 MHz above the 75 MHz core clock out of context, which the placed engine may not keep. Only seed 1 was run, and runs 8 and 9 show that the figure moves by about 1.5 MHz between placements of nearly the same logic. The size is 8,921 TRELLIS_COMB against the estimate of 2,300 LUTs for a frame parser unit, which also covers the frame buffer and its arbiter. The run has no I/O constraints and contains neither the frame buffer nor the decoders, so the clock limit of the engine as a whole is not known from it.
