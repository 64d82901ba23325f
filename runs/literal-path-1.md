# Literal stream path, run 1

## Cause

The worst core_clk path of the first whole-design place and route ran from a literal FIFO
block RAM output of engine 2 back to a FIFO read address of the same engine (19.96 ns, 50.10
MHz on seed 1, see the record "Whole design, first place and route"). Each `huf_row_fifo`
read its head at `pop ? read_next : read_pointer`. The reader formed `pop` from `lit_take`,
the executor forms `lit_take` from `lit_avail`, and the reader formed `lit_avail` from the
head row as it came out of the block RAM. One cycle therefore held the DP16KD clock to out
(5.05 ns), the reader's window logic, the executor's take decision and the address select.
No out-of-context run saw it, because the path closes only when both units are connected.

## Fix

The reader keeps the rows it has read in a queue of four rows in flip-flops, and it reads a
FIFO only by a registered request. A FIFO's read address is its read pointer and its read
enable is the reader's `fetch` flop, so nothing reaches the address pins in the cycle it is
computed. `lit_avail` is a register loaded from the next queue state, and `lit_data` is
shifted out of the two oldest rows. `lit_take` now ends at the queue, the offset, `lit_avail`
and the fetch decision. The literal stream interface is unchanged.

| Register | Width | Meaning |
|---|---|---|
| `queue` | 4 x 69 | rows read and not yet taken, oldest first |
| `rows` | 3 | rows held, 0 to 4 |
| `offset` | 3 | bytes already taken from the oldest row |
| `lit_avail` | 4 | bytes offered in the next cycle |
| `stream` | 2 | FIFO being read |
| `fetch` | 4 | read request to one FIFO in this cycle |
| `fetching` | 1 | a read is issued in this cycle |
| `arriving` | 1 | a row of an uncancelled read is at the FIFO outputs |

A read issued in cycle t shows its row at the FIFO output in t+1, and the row enters the
queue at the end of t+1. A read is issued only if its row fits even when nothing is taken
before it lands, which counts the rows held after this cycle, the read in flight and the new
one. An 8-byte take at a nonzero offset spans two rows, so full rate needs two rows held at
the start of each cycle. With one read in flight and one being issued, four rows keep one
read a cycle going.

The reader does not know how many rows a share has. A row marked last arrives one cycle after
its read, when the next read from the same FIFO has already been issued. That read is
cancelled. The FIFO leaves its read pointer in place and the reader ignores the row, so the
row is read again for the next block. One read cycle is lost at each share boundary. A
cancelled read always addresses a written row, because a read is issued only while the FIFO
holds a row beyond the one in flight.

## Results

The out-of-context wrapper connects `huf_decoder` to `executor` by the literal stream and
brings every other port of both units out. It was built outside the repository and run with
`MHZ=100 SEED=1 syn/ooc/ooc.sh lit_path_wrap` on the sources of 0a499f9 (before) and of this
change (after). `make huf-ooc` ran on the change. Its before figures are those of the
Huffman decoder area record at 95b6920, whose Huffman sources are unchanged up to 0a499f9.

| Run | Fmax (MHz) | Worst path (ns, steps) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| wrapper, before | 52.50 | 19.05, 39 | 8,587 | 3,693 | 20 |
| wrapper, after | 76.44 | 13.08, 37 | 8,836 | 3,872 | 20 |
| `make huf-ooc`, before | 94.04 | not recorded | 7,205 | 2,657 | 12 |
| `make huf-ooc`, after | 84.68 | 11.81, 21 | 6,781 | 2,836 | 12 |

The wrapper's worst path before the change, condensed from the seed 1 report:

```
clk-to-q  5.05   5.05  decoder.lane[3].literals.storage.0.1.DOB10
routing   1.49   6.53  decoder.head_row[271]
...                    exec.literal_cycle (exec_top.sv:149, literal_take)
...                    decoder.lane[0].literals.pop
setup     0.19  19.05  decoder.lane[0].literals.storage.0.0
```

After the change the wrapper's worst path has no block RAM in it. It starts in the
executor, which compares its own literal count with `lit_avail` (exec_top.sv, line 149), and
ends in the reader after the queue select and the adders that form the next `lit_avail`:

```
clk-to-q  0.46   0.46  exec.literals_small
logic     0.40   1.85  literal_take compare (exec_top.sv:149)
logic     0.21   6.97  decoder.reader pop, queue select
logic     0.40  10.72  decoder.reader window adders
setup     0.00  13.08  decoder.reader register
4.68 ns logic, 8.40 ns routing
```

Alone, the Huffman decoder's worst path is now the arriving row, from the block RAM output
through the queue select into `lit_avail`:

```
clk-to-q  5.05   5.05  lane[2].literals.storage.0.1.DOB11
routing   1.35   6.39  head_row[203]
logic     0.21   6.60  reader.arrival
logic     0.15   7.65  reader.queue_next
logic     0.40  10.05  reader.rows_next (window adders)
setup     0.00  11.81  lit_avail
7.07 ns logic, 4.74 ns routing
```

The TRELLIS_COMB change is +249 cells in the wrapper and -424 in `make huf-ooc`. The two
runs are separate syntheses, and the unit's count is known to move by several hundred cells
between runs of nearly the same source, so neither figure is the cost of the queue alone.

Two earlier forms of the reader were run the same way and not kept. The first formed
`lit_avail` from the queue combinationally and chose the next FIFO from the arriving row
before looking up whether that FIFO had a row (80.22 MHz, 9,250 TRELLIS_COMB). Its worst path
ran from the block RAM output through the last flag and the FIFO select to the `fetch` flops
(12.47 ns). The second formed both fetch choices first and let the last flag pick one. It
reached 73.54 MHz on seed 1 and 71.78 MHz on seed 2 (8,957 TRELLIS_COMB), with the worst path
from the queue through `lit_avail`, the executor's take and the queue shift (13.60 ns).
Registering `lit_avail` took that first part out of the cycle.

`make engine-rate-sim` gives the same cycle counts before and after on every rate case except
the literal-only frames, which take one cycle more each (1,818 to 1,819 cycles at 4 KB and
6,051 to 6,052 at 16 KB). The stream decoders pace these frames at about 2.9 bytes a cycle
from the first byte, so they do not load the reader. A standalone testbench of the reader and
four FIFOs, kept outside the repository, took twelve shares of 0 to 800 bytes (3,749 bytes)
with every take equal to `lit_avail`. It needed 483 cycles before and 482 after (7.78 bytes a cycle),
and 715 and 706 cycles with a take of zero in every third cycle.

On the change, `make tb-unit-huf` and `make tb-unit-exec` passed 106 of 106 vectors each,
`make engine-sim`, `make engine-lint` and `make lint` passed, and `make tb-top` passed the
`short`, `stalls` and `page_return` scenarios. With the cancel held low, `make tb-unit-huf`
fails, for example on sequences_predefined with a time-out after 1 of 2 blocks.

## Not met and not checked

The wrapper misses the 100 MHz out-of-context target and clears the 75 MHz core clock by
0.25 ns on one seed only. About half of its worst path is the executor's take decision, which
this change leaves alone, and the rest is the reader's queue select and window adders. `make huf-ooc` fails as it did before, on 100 MHz and on its
TRELLIS_COMB budget of 4,500, and its Fmax fell from 94.04 to 84.68 MHz because the
arriving row now feeds the registered `lit_avail`. Landing the row in a register first
would take the block RAM output off that path for one more cycle of latency and a fifth
queue row. It was not tried. Only seed 1 was run for the kept form, and neither the whole
design nor hold timing was placed and routed again. Of the top-level scenarios only `short`,
`stalls` and `page_return` were run.
