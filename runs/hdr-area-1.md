# Header stage area, out of context

The header stage was cut from 8,921 to 7,001 TRELLIS_COMB against a budget of 3,500, with its
out-of-context limit kept near 80 MHz against a 100 MHz constraint. Both targets are still
missed. Every run below used `syn/ooc/ooc.sh` (Yosys `read_slang` and `synth_ecp5`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100`).
Seed 1 is `make hdr-ooc`. Seeds 2 and 3 call the script directly with `SEED=2` and `SEED=3`,
run side by side. Intermediate sizes marked as packed come from the same synthesis followed by
`nextpnr-ecp5 --pack-only`, which reports the same TRELLIS_COMB count as a full run.

## Result

| Source | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 078dfab (before) | 1 | 82.41 | 8,921 | 2,411 | 202 | 3 |
| 078dfab (before) | 2 | 83.17 | 8,921 | 2,411 | 202 | 3 |
| 078dfab (before) | 3 | 84.18 | 8,921 | 2,411 | 202 | 3 |
| a9fb7b6 (after) | 1 | 81.87 | 7,001 | 2,470 | 44 | 7 |
| a9fb7b6 (after) | 2 | 79.37 | 7,001 | 2,470 | 44 | 7 |
| a9fb7b6 (after) | 3 | 82.70 | 7,001 | 2,470 | 44 | 7 |

Seed 1 of a9fb7b6 reports:

```
Fmax clk: 81.87 MHz against 100.00 MHz (FAIL)
TRELLIS_COMB    7001 of  83640
DP16KD             7 of    208
critical path posedge clk -> posedge clk: 12.21 ns, 63 steps
Info: 4.39 ns logic, 7.82 ns routing
```

The path starts at the registered room bit of the count decoder (`have_16`), runs through the
count decoder and the consume select into the reader's pointer and FIFO head sums, and ends at a
descriptor field register. Seed 2 ends in the reader's FIFO head logic (12.60 ns, 8.75 ns of it
routing). Both are the parse and reader paths of the earlier record, not the table builders.

## Changes

The Huffman weight description is now decoded by the count decoder of the sequence tables. The
Huffman builder drives its start, log and window through the stage, which holds its own count
window register and selects the source with a registered flag. The stage waits in the literal
length table log state until the weight counts are done, which adds about 17 cycles to a block
with a compressed tree.

Each FSE builder writes a low-probability symbol straight to its state at the top of the spread
memory during the load, flagged in bit 6, so the separate low-symbol list is gone. The offset
table spreads one way, because its 256 states finish while the match length description is
still being read. A block whose last table is a large offset table takes up to 128 cycles
longer (block 2 of `mixed_4k`, 453 to 582 cycles).

The count lists are read one cycle ahead of the spread walks. Each walk holds the count of its
own entry and takes the next one from the memory output when it advances, and the write-out
passes an entry it has just incremented on to the next state directly. With a synchronous read
the literal and match length lists fit one DP16KD each. The offset and weight lists stay in
distributed RAM.

The captured tree description is stored as 64 halves of 18 bits in one DP16KD. Each half
carries the first two bits of the next one, so two adjacent halves read on the two ports give
any 18-bit view, and the shift is 16 ways instead of 32. The decoded weights go to a second
DP16KD and are registered once before the rank lookup. The descriptor's job fields and checksum
come from their own registers, the reader's bit view is taken from its byte view, and an FSE
baseline is the low bits of the shifted count, since that count lies between the table size
and twice the table size.

## Runs that decided something

| Run | Source (seed 1) | Fmax (MHz) | TRELLIS_COMB | DP16KD | Finding |
|---|---|---|---|---|---|
| 1 | 052c673 | 82.76 | 7,759 | 3 | shared count decoder, low symbols in the spread memory, one-way offset spread |
| 2 | working copy before 20bf04e | 73.16 | 7,310 | 6 | weight decoding table in block RAM puts its output in the decoder state loop |
| 3 | 9f53655 | 73.69 | 7,334 | 5 | table back in distributed RAM, the weight RAM output now feeds the rank lookup |
| 4 | 76a336e | 73.97 | 7,069 | 5 | one shared position comparator added |
| 5 | 89e46f3 | 75.57 | 6,975 | 5 | weight RAM output registered |
| 6 | 3be54b6, seeds 2 and 3 | 74.65, 75.76 | 6,700 | 7 | count lists in block RAM, still near 75 MHz |
| 7 | 3be54b6 with the count lists in distributed RAM | 76.95 | 6,961 | 5 | the block RAM lists do not cost speed |
| 8 | 3be54b6 without the shared comparator, committed as a9fb7b6 | 81.87 | 7,001 | 7 | the comparator costs 7 MHz |

The shared comparator took every position check of the frame, block and section states through
one adder and one comparator, with the limit and offset selected by state. It saved 300
TRELLIS_COMB, but the selection put one more level and a wide fan-out in front of the next-state
logic, and three placements of it stayed between 74.65 and 75.76 MHz. It was removed in a9fb7b6.
A registered form that spends a cycle per check was not tried, because it would add about eight
cycles to a full-size block that is already at 1,041.

## Block latency

The per-block figures are the cycles between two descriptors of the header stage alone, with
every frame buffer request granted and no descriptor stall.

| Block | 078dfab | a9fb7b6 |
|---|---|---|
| `mixed_4k` block 1 (`tb-unit-hdr`, `+grant=100 +stall=0`) | 1,041 | 1,048 |
| `mixed_4k` block 2 | 453 | 582 |
| `content_limit` block 1 | 1,017 | 1,018 |
| full-size block, new LL and ML tables of log 9, OF of log 8, 256-symbol tree with FSE weights | 1,007 to 1,022 | 1,012 to 1,041 |
| last block descriptor of an 8-block 16 KB frame of such blocks | 8,102 | 8,206 |

The full-size frame is built by a generator script that is not in the repository, so its rows
cannot be repeated from the checkout. At 75 MHz 8,206 cycles are 109.4 µs against the
specification's 120 µs for a whole frame.

## Not met and not checked

The budget of 3,500 TRELLIS_COMB is missed by a factor of two. A hierarchical synthesis of
052c673, counted as LUT4 plus two cells per CCU2C and six per distributed RAM cell, put the
parser at about 2,000 cells, the Huffman builder at 2,000, the reader at 660, the count decoder
at 360, the literal and match length builders at 770 each, the offset builder at 530 and the
weight table builder at 410. The same count was not made for a9fb7b6, because Yosys stops on the
weight list memory when the hierarchy is kept. Sharing one FSE builder among the three kinds
would save more than any change above, but the match length spread and write-out alone take
about 770 cycles after the last description is read, so the kinds cannot be built one after
another within 1,050 cycles.

The 100 MHz constraint is missed at every seed, and the best figure is below the 82 to 84 MHz
of 078dfab at seeds 2 and 3.

The stage now uses 7 DP16KD instead of 3, which is 12 more on the device. The weight table
builder's spread memory and all distributed RAM were left as they were. The unit testbench
(`make tb-unit-hdr`) and the engine testbench (`make engine-sim`) pass on a9fb7b6. Every step
was also compared with the reference model on 388 frames (the cases of the frame generator,
corrupted frames and frames from libzstd) by a testbench that is kept outside the repository.
