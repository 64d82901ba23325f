# Huffman decoder, area and 100 MHz out of context

The decoder now decodes one symbol per stream and cycle and delivers literals 8 bytes a cycle
(`lit_avail[3:0]`, `lit_data[63:0]`, `lit_take[3:0]`). The two-symbol form and its `PAIRS`
parameter were removed rather than kept switched off, because its window, lookahead and
second comparator chain could not be made free when unused. Its best figure stays in the
earlier run record (55.76 MHz, run 4).

Every run used `syn/ooc/ooc.sh` at 100 MHz, as `make huf-ooc` does: Yosys `read_slang` and
`synth_ecp5 -top huf_decoder`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 100`. Runs A to K used seed 1 unless a seed is given.
The counts are nextpnr's. Runs marked "after" were made on uncommitted steps between the
commits named, and runs K, M and N were not kept.

| Run | Commit | Change | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| 6a | 9575df5, `PAIRS=0` | previous design | 11,303 | 4,322 | 120 | 12 | 78.91 |
| A | 7613755 | one symbol, 22-bit lookahead, next window shifted by offset plus length | 6,721 | 2,434 | 109 | 12 | 73.11 |
| B | after 7613755 | next window picked by the comparator outputs | 7,542 | 2,483 | 109 | 12 | 90.65 |
| C | a06edcd | stream spans built per block, tagged rows, ORed FIFO heads, constant bit checks | 6,823 | 2,636 | 94 | 12 | 99.02 |
| D | after a06edcd | decode conditions registered | 7,293 | 2,648 | 94 | 12 | 94.22 |
| E | after a06edcd | start skip through the position adder | 7,046 | 2,648 | 94 | 12 | 93.16 |
| F | 0fe539f | lookahead check registered, job start through the adder | 7,377 | 2,652 | 94 | 12 | 98.65 |
| G | after 0fe539f | position carry registered | 7,224 | 2,656 | 94 | 12 | 97.78 |
| H | after 0fe539f | code length from the thermometer edges | 7,320 | 2,656 | 94 | 12 | 99.01 |
| I | f57adfb | loader weight counted down | 7,200 | 2,665 | 94 | 12 | 99.50 |
| J | 95b6920 | decode enable held in two registers | 7,205 | 2,657 | 94 | 12 | 94.04 |
| K | after 95b6920 | own copy of the position for the lookahead | 7,357 | 2,681 | 94 | 12 | 96.36 |
| K, seed 2 | after 95b6920 | as K | 7,357 | 2,681 | 94 | 12 | 94.85 |
| M | after 95b6920 | enable and decode step in the comparator operand | 7,859 | 2,657 | 94 | 12 | 99.52 |
| M, seed 2 | after 95b6920 | as M | 7,859 | 2,657 | 94 | 12 | 98.28 |
| N | after 95b6920 | decode enable and comparator bounds registered | 7,446 | 2,961 | 94 | 12 | 98.32 |
| N, seed 2 | after 95b6920 | as N | 7,446 | 2,961 | 94 | 12 | 101.21 |

## Cause and fix

The unit was 11,303 TRELLIS_COMB with one symbol per stream. Most of it sat in each stream:
a 44-bit lookahead taken from four words, 16-way picks of the next window, position and
length, a rank queue, a 20-bit bit counter with its start arithmetic, and the start and end
byte arithmetic of every job. The reader added a 16-byte output funnel, four 64-bit head
selects and a block record queue.

Each stream now holds two words and a 6-bit position and takes a 22-bit lookahead in two
steps (byte, then bit). The window register holds the 11 bits at the position, and the
comparators look only at the top k bits for length k, since codes of length k start at a
multiple of 2^(11-k). The pick of the next window is steered by the comparator outputs.
The rank queue is gone, because a stream stops decoding while its FIFO holds 508 rows or
more. Exact consumption is checked from the read position at the end of the stream
and a sticky overrun flag, which replaces the bit counter. The word span of each stream is
computed once per block in the decoder, one stream a cycle. Each literal row carries its
byte count and a last-row flag in the spare bits of the 72-bit FIFO word, so the reader
needs no record queue and no 15-bit count. A FIFO head is cleared while another stream is
read, which turns the head select into an OR.

Run A placed the next window by adding the bit offset to the code length and shifting by the
sum. It was the smallest form, but the adder sat between the comparators and the shifter.
Condensed from its report:

```
Fmax clk: 73.11 MHz against 100.00 MHz (FAIL)
  0.46 clk-to-q  lane[0].stream.window
  2.62 carry     comparator
  5.38 logic     length encode
  7.93 carry     bit offset plus length
 13.56 logic     19-way shift
 13.68 setup     lane[0].stream.window
```

With the comparator outputs steering the pick directly (run B onwards) the window loop
stopped being critical. The paths that followed were the bits-held check in front of the
decode enable (B), the decode enable built from counters (C, D), the take-job select after
the position adder (E), the position carry into the overrun flag (F), a four-level length
encode (G), the table loader's weight arithmetic (H) and the decode enable (I). Each was
moved into a register or in front of the adder.

From run J on, every input of the decode step comes from a register, and the path that
remains is the loop itself: the window register, one comparator chain, the 12-way pick and
the window register again. Condensed from run K:

```
Fmax clk: 96.36 MHz against 100.00 MHz (FAIL)
  0.46 clk-to-q  lane[2].stream.window
  2.76 carry     comparator and its carry-out cell
  5.67 logic     three LUT levels before the pick
  8.97 logic     12-way pick (PFUMX and L6MUX21)
 10.38 setup     lane[2].stream.window
```

Between the comparator output and the pick, the mapping leaves three LUT levels where one
would do, and each level costs about a nanosecond of routing. The result moves by 5 MHz
between seeds of the same netlist (run K and the seeds below), so the loop sits at the
100 MHz constraint rather than inside it.

## Result and seeds

The committed design (95b6920) was run with `make huf-ooc` (seed 1) and `make huf-ooc-seed2`
and `huf-ooc-seed3`, the last two side by side. The netlist is the same for all three.

| Seed | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | 7,205 | 2,657 | 94 | 12 | 94.04 |
| 2 | 7,205 | 2,657 | 94 | 12 | 99.72 |
| 3 | 7,205 | 2,657 | 94 | 12 | 102.44 |

Each run ends with the target's checks. Seed 1 reports both misses:

```
huf-ooc seed 1: the decoder misses 100 MHz
huf-ooc seed 1: 7205 TRELLIS_COMB against a budget of 4500
```

## Not met and not checked

The 100 MHz constraint is met on seed 3 only. The loop of window, comparator and pick has
no register inputs left to move, so closing it on every seed needs a shallower pick after
the comparators, for example one mapped by hand into PFUMX and L6MUX21 cells. Run M took
the gate behind each comparator into its operand, so the carry out selects the pick
directly. It raised the worse of seeds 1 and 2 from 94.04 to 98.28 MHz but added 654
cells. Run N registered the decode enable and the gated comparator bounds, so both
comparator operands are registers. It reached 98.32 and 101.21 MHz for 241 more cells and
304 more flip-flops, and its worst path moved to a four-level length encode in front of the
position adder. Neither was kept, because neither closes both seeds.

The LUT budget of 4,500 TRELLIS_COMB is not met. The committed figure is 7,205, and the
count moves by several hundred cells between runs of nearly the same source because of the
mapping (6,721 to 7,542 over runs A to K). Synthesized alone, one stream maps to about
950 LUT4, of which the window (byte and bit selects and the 12-way pick) takes about 500,
so four streams alone pass 3,800. The parameter tables of the two sets take 54 DPR16X4,
about 320 cells at six each. Getting under the budget needs a smaller stream, not further
trimming of the shared logic.

One symbol per stream and cycle gives at most 4 bytes a cycle on literal-only blocks,
against the 4.44 bytes an engine needs, as before.

Runs A to I used seed 1 only, and no run checked hold time or I/O timing. The unit
testbench (every vector folder, seeds 1 and 2) passed on every committed step in a private
build of the same sources, and `make tb-unit-huf` passed on the final commit. `make
engine-sim` passed once the engine connected the 8-byte literal stream (smoke test of 9
frames and the case run of 40 frames). No rate was measured for the decoder alone.
