# Huffman decoder, out-of-context timing

The unit `huf_decoder` was synthesized and placed alone with `make huf-ooc`, which runs
`syn/ooc/ooc.sh`: Yosys `read_slang` and `synth_ecp5 -top huf_decoder`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 --seed 1`.
The constraint is 100 MHz, a third above the 75 MHz core clock. Every run used seed 1 only.
The figures below are nextpnr's utilization and Fmax lines.

| Run | Commit | Change | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|
| 0 | 2fefd5a with uncommitted fixes | first build | 13,615 | 4,143 | 12, and 1 MULT18X18D | 38.49 |
| 1 | 665d63e | lookahead funnel taken off the loop | 15,213 | 4,050 | 12 | 46.26 |
| 2 | c920255 | decode enable and word advance moved to the register inputs | 17,103 | 4,050 | 12 | 47.96 |
| 3 | 14f2c6c | mux trees steered by the comparator outputs | 16,781 | 4,586 | 12 | 47.61 |
| 4 | 0a80184 | consumed word dropped one cycle late | 20,244 | 4,722 | 12 | 55.76 |
| 5 | e4572fb | rank queue room registered | 20,343 | 4,726 | 12 | 54.53 |
| 5a | e4572fb, `SLANG_ARGS=-GPAIRS=0` | one symbol per stream and cycle | 11,333 | 4,322 | 12 | 76.38 |
| 6 | 9575df5 | stream counts of a block split in parallel | 20,492 | 4,726 | 12 | 54.76 |
| 6a | 9575df5, `SLANG_ARGS=-GPAIRS=0` | one symbol per stream and cycle | 11,303 | 4,322 | 12 | 78.91 |

The literal buffer and the symbol tables map to 12 DP16KD in every run (four symbol tables of one
DP16KD each, read on port A and read or written on port B, and four literal FIFOs of two PDPW16KD
each). The prefetch buffers, the stored table parameters and the block records are distributed RAM.
Runs 5a and 6a call `syn/ooc/ooc.sh` directly with `SLANG_ARGS=-GPAIRS=0`, so each stream decodes
one symbol per cycle.

## Cause and fix

In run 0 the loop ran from the bit offset through a 22-bit funnel, both sets of comparators, the
length adder and the word advance into the word registers (25.98 ns in 89 steps). Run 1 keeps the
22 bits at the decode position in a register and takes the next window from a 44-bit lookahead
that is computed from registers in parallel, so the funnel left the loop. The path then began at
the rank queue counters, because the decode enable gated the length decode at the front of the
loop. Run 2 applies the enable at the register inputs only. Run 3 replaced the one-hot length
decode and the AND-OR muxes by 2:1 trees that select on the comparator outputs directly, which
gained nothing because the path now ended in the word advance and the prefetch pointers. Run 4
lets the bit position reach 53 and drops the first word one cycle later, so the word queue and
the prefetch bookkeeping left the loop. The multiplier of run 0 came from the stream split check
(three times the stream share) and was replaced by a shift and an add.

What remains in runs 4 to 6 is the loop itself: the window register, the first comparator
chain, the 12-way pick of the second symbol, the second comparator chain and the 12-way picks of
the next window and bit position. Routing takes 12.93 ns of the 18.34 ns. Condensed by hand from
the run 5 report:

```
Fmax clk: 54.53 MHz against 100.00 MHz (FAIL)
critical path posedge clk -> posedge clk: 18.34 ns, 67 steps
  0.46 clk-to-q  lane[2].stream.window
  2.94 carry     first comparator
  8.52 logic     value_second pick
 10.19 carry     second comparator
 16.56 logic     window pick
 18.34 setup     lane[2].stream.window
logic 5.41 routing 12.93
```

With one symbol per cycle the loop is no longer critical. In run 5a the worst path was the chain of
minimum and subtract steps that splits a block's literal count into the four stream counts
(13.09 ns), and run 6 computes the four counts side by side. In run 6a the worst path is the table
parameter loader, from the stored start values through the weight select, the shifts and the
offset subtraction (12.67 ns). It runs once per table and can take a second cycle.

## Not met and not checked

Neither the 100 MHz constraint nor the 75 MHz core clock is met with two symbols per stream and
cycle. Two comparator chains and two 12-way selections in series need about 14 LUT levels, and
on this part they take 17 to 18 ns once routed. The one-symbol variant meets 75 MHz but decodes
4 bytes per cycle, against the 4.44 bytes per cycle that an engine needs on literal-only blocks
with codes of 4 bits or less. The choice between the two belongs to the architecture and is open.

The unit is also far above its estimate of 2,400 LUT. The 88 comparators of 11 bits alone take
about 1,000 LUT, and each stream adds a 44-bit lookahead funnel, the window and position picks,
the rank adders, the rank queue and the row assembly. Three engines of run 6 would use 61,476 of
the 83,640 LUT of the device for this unit alone.

Only seed 1 was run, with a single clock and no I/O timing. The other three seeds, hold analysis
and the full-device run were not made.
