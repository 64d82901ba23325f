# Executor and segmenter area, run 1

Both units were synthesized alone with Yosys (`read_slang`, `synth_ecp5`) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, speed grade 7, CABGA554 (`--out-of-context --placer static`) against 100 MHz through syn/ooc/ooc.sh. The budgets were 3,500 TRELLIS_COMB for the executor with its window in 8 DP16KD, and 2,500 TRELLIS_COMB for the segmenter with its XXH64 unit in at most 30 MULT18X18D. `make exec-ooc` repeats the seed 1 runs and now also fails on either budget. The literal and content streams were narrowed to 8 bytes a cycle at the same time.

## Executor

The 16-byte executor of runs/exec-ooc-1.md spent its area on two sequences a cycle: a pair decision, two command registers, a 32-byte history with a 32-way pick per lane, and 16-byte rotators for literals and both match sources. With 8-byte streams and at most one sequence a cycle from the FSE decoder, the executor was rebuilt around 8-byte rows.

- The window is eight DP16KD in 2048 x 9 mode, one byte and its parity bit per bank. Every bank has its own address and write enable, so any 8 consecutive bytes are written or read in one cycle without a row buffer.
- A plan step copies literals or one match into the next 8 positions. The read step registers the lane controls and the write step picks each source byte and rotates the picked row onto the destination banks.
- Window reads see bytes planned three or more cycles earlier. The newest 16 bytes are kept in two history rows, and every source byte within 16 bytes of its destination is taken from there. A match shorter than 8 bytes doubles its distance after each cycle.
- The intake handles one sequence a cycle. Lane 1 of a two-lane transfer waits a cycle in a spare register, so the sequence port is unchanged.
- Completed rows go to the output queue whole, and the frame's last row is padded with zero bytes.

The first rebuild gave 3,616 TRELLIS_COMB. Picking the source byte first and sharing one rotator between the literal, window and history paths took off about 750, since the history pick then needs only a 2-way choice per bank. The block end now carries its tail literal count from the intake, which removed a subtraction from the command load path.

| Commit | Step | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| ba3191b | 16 bytes, two sequences a cycle (runs/exec-ooc-1.md) | 74.22 | 8,273 | 2,229 | 8 |
| 50da18a | 8-byte rows, one sequence a cycle | 107.23 | 3,616 | 1,040 | 8 |
| d236897 | source pick before one rotator | 100.96 | 2,854 | 1,036 | 8 |
| c0e985f | tail literal count in the block end, six-bit remainders | 108.18 | 2,997 | 1,036 | 8 |
| d76468d | zero-padded last row | 110.89 | 2,944 | 1,036 | 8 |
| 80728fa | forms that Icarus also elaborates | 112.06 | 2,939 | 1,036 | 8 |

```
Fmax clk: 112.06 MHz against 100.00 MHz (PASS)
TRELLIS_COMB    2939 of  83640
TRELLIS_FF      1036 of  83640
TRELLIS_RAMW      49 of  10455
DP16KD             8 of    208
critical path posedge clk -> posedge clk: 8.92 ns, 83 steps
```

The path runs through the intake's 20-bit position tally and content bound into the tail check. At d76468d it ran from the literal and match decision through the command load to the short match count. Seeds 2 and 3 of 80728fa, run side by side, gave 111.59 and 111.31 MHz at the same 2,939 TRELLIS_COMB.

## Segmenter

Synthesized alone, the old XXH64 unit took 3,130 LUT4 and 521 CCU2C, and each of its three multipliers 320 LUT4 and 97 CCU2C. Most of the rest of the segmenter was the 24-byte packer. Because every content group but a frame's last now holds 8 bytes, each group is written to the output FIFO as a word and the packer is gone. The finish shares the input multiplier, which is idle once the stripes are drained, so 20 MULT18X18D remain.

Each multiplier summed its partial products in additions of three and four terms, which Yosys maps to full-adder LUTs ahead of a carry chain. Sums by weight brought a multiplier to 191 LUT4 and 74 CCU2C. Partial products that do not overlap now share a row, which leaves three rows and one final sum at 126 LUT4 and 72 CCU2C. The first shared-finish version reached 85.60 MHz, because the lane select decoded the finish state in front of the 4-way lane read and the 64-bit adder. The finishing flag is now registered and the converge terms read the lanes directly.

| Commit | Step | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|
| fea77d4 | packer, three multipliers (runs/exec-ooc-1.md) | 109.88 | 5,595 | 2,873 | 30 |
| before ce3c8d6 | whole words, shared finish multiplier | 85.60 | 2,786 | 1,704 | 20 |
| 6f146a1 | registered finishing flag, direct converge terms | 113.16 | 2,635 | 1,711 | 20 |
| 4596957 | partial products in rows | 108.41 | 2,464 | 1,805 | 20 |
| d76468d | padding in the executor, 15-bit content count | 111.59 | 2,391 | 1,795 | 20 |
| 80728fa | forms that Icarus also elaborates | 115.93 | 2,395 | 1,795 | 20 |

```
Fmax clk: 115.93 MHz against 100.00 MHz (PASS)
TRELLIS_COMB    2395 of  83640
TRELLIS_FF      1795 of  83640
critical path posedge clk -> posedge clk: 8.63 ns, 99 steps
```

The path starts at a row sum of the input multiplier and passes the product sum and the hash adder into the hash register. Seeds 2 and 3 of 80728fa gave 109.83 and 111.82 MHz at 2,395 TRELLIS_COMB.

## Rates

The executor was run on the 4 KB rate cases at 80728fa with a private copy of the executor testbench that never stalls either source or the FIFO reader and offers one sequence a cycle. It counts the cycles from the first literal or sequence taken to the frame end on the content stream. That testbench is not committed.

| Case | Bytes | Cycles | Bytes a cycle |
|---|---|---|---|
| lengths_predefined_4k | 4,096 | 1,370 | 2.99 |
| literals_4bit_4k | 4,096 | 519 | 7.89 |
| mixed_4k | 3,944 | 727 | 5.43 |
| of_codes_4_7_4k | 4,096 | 1,370 | 2.99 |
| of_codes_8_11_4k | 4,096 | 1,318 | 3.11 |
| of_eight_codes_4k | 4,096 | 1,370 | 2.99 |
| of_fifteen_codes_4k | 4,096 | 1,461 | 2.80 |
| of_predefined_4k | 4,096 | 1,358 | 3.02 |
| of_uniform_history_4k | 4,096 | 1,375 | 2.98 |
| of_worst_case_4k | 4,096 | 1,410 | 2.90 |

Minimum-length-match blocks run at one sequence a cycle, which is the FSE decoder's rate in the product build, and stay below the 4.44 B a cycle target for that reason. A sequence with literals takes at least two cycles. The checksum finish then holds the content stream for 74 to 85 cycles a frame on these cases, which the table leaves out.

## Not checked

`make tb-unit-exec` was run with a private build folder and two Verilator threads and passes on every case and both seeds. `make engine-sim` fails at 2d559f6 on content words and checksums from frame tag 5 on. The same failures appear with the first 8-byte executor (fd8b13a) in its place, and the Huffman decoder's own testbench fails on literal bytes in most cases (67 failing runs before the run was stopped after 15 minutes), so the cause lies ahead of the executor and the engine regression is not yet a check of these units. Paths from and to the ports are not timed out of context, and `lit_avail` still reaches `lit_take` through logic.
