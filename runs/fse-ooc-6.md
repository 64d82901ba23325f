# FSE decoder out of context, run 8 and status

Run 8 measures the committed RTL (3883f56) at reach 4 and a copy of it in which the pair
condition is forced false, which shows what the one-sequence loop alone reaches. Both were
run side by side with seed 1 and the 100 MHz constraint. The copy without pairs lives only in
the build folder.

```
MHZ=100 SEED=1 SLANG_ARGS=-GOF_REACH=4 syn/ooc/ooc.sh fse_decoder build/fse/ooc-reach4 <files>
MHZ=100 SEED=1 syn/ooc/ooc.sh fse_decoder build/fse/ooc-single <files with pairs disabled>
```

## Results of all runs

| Run | Change | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | Fmax |
|---|---|---|---|---|---|---|
| 1 | first loop | 16,129 | 905 | 419 | 4 | 26.67 MHz |
| 2 | aligned window register | 14,856 | 1,022 | 419 | 4 | 27.26 MHz |
| 3 | one shift per field | 14,483 | 1,035 | 419 | 4 | 35.30 MHz |
| 4 | packed selects (committed, reach 5) | 14,730 | 1,035 | 419 | 4 | 34.63 MHz |
| 5 | origin pre-shift | 14,960 | 1,035 | 419 | 4 | 30.73 MHz |
| 6 | second select in the advance | not routed | | | | 18.3 MHz placed |
| 7 | registered first entry, reach 5 | 22,156 | 1,132 | 419 | 4 | 33.74 MHz |
| 7 | registered first entry, reach 4 | 20,069 | 1,132 | 419 | 4 | 35.30 MHz |
| 8 | committed RTL, reach 4 | 14,240 | 1,035 | 419 | 4 | 35.52 MHz |
| 8 | committed RTL, no pairs | 11,283 | 1,029 | 291 | 4 | 47.20 MHz |

The one-sequence build ends at the match length row address:

```
clk-to-q   0.46   0.46  of_state_TRELLIS_FF_Q_5.Q
routing    1.36   1.82  of_state[6]
logic      0.21   2.03  of_table.g_bank[4].first.0.4$DPRAM_COMB2.F
...
setup      0.19  21.18  ll_rows.0.1.ADB4
```

No run reaches 85 MHz, so the loop does not close out of context and the 75 MHz target on
the full device is not met. Even without pairs the unit reaches only 47 MHz. In every run
routing takes about four fifths of the path, at 0.8 ns to 1 ns per step, and each variable
shift or 32-way select adds several LUT levels. The pair loop holds two such selects and two
extractions that depend on each other, which adds up to about twenty LUT levels after
mapping. Reach 4 gains less than 1 MHz against reach 5, so reach 5 is kept.

## Pair rate

A cycle completes a pair when the first sequence's literal length and match length states
have width zero and lead back to themselves (RLE tables), its offset state width is at most
the reach, the pair's bits fit 64 (twice the length extra bits plus the first offset's extra
and state bits at most 40), and at least three sequences remain. Otherwise one sequence
completes, and a change of length state costs one more cycle for the row read.

Let f be the share of sequences whose offset state is wider than the reach. Each of them can
take a cycle alone, while the others pair. The worst order groups the narrow sequences so
that they pair only with each other, which gives N(f + (1 - f)/2) cycles and a rate of
2/(1 + f). In a 16 KB window the offsets use codes 0 to 14. Take a table whose counts follow
the code frequencies. At accuracy log 8, a code has all its states wider than five bits only
at a count of 4 or less, and counts of 5 to 7 hold at most 3.75 counts' worth of wide visits,
because the decoder visits a symbol's low states at most twice as often as its high ones.
Fourteen codes at count 4 therefore give f at most 56/256. Logs 6 and 7 give the same
bound, and log 5 gives no wide states.

| Reach | Worst share f | Guaranteed rate, worst order | Target |
|---|---|---|---|
| 5 (32 banks) | 7/32 | 64/39 = 1.64 sequences per cycle | 1.48 |
| 4 (16 banks) | 7/16 | 32/23 = 1.39 sequences per cycle | 1.48 |

The bound holds only for tables whose counts follow the code frequencies, up to the rounding
of the normalized counts. An encoder that gives the used codes small counts and the unused
codes the rest can make every state wide, and the rate then falls to 1.0.

Rates measured in simulation on the committed RTL (600 random sequences per block, every
frame buffer request granted, sequence stream always ready, so these are the loop's own
rates):

| Block | Reach 5 | Reach 4 |
|---|---|---|
| Length codes RLE, predefined offset table | 1.94 | 1.18 |
| Length codes RLE, fourteen offset codes at count 4, log 8 | 1.79 | 1.79 |
| Length codes RLE, offset codes 8 to 11 equal, log 8 | 1.99 | 1.99 |
| All three tables predefined | 0.50 | 0.50 |

The predefined offset table holds codes above 16, which random bits reach, so the blocks that
use it end with the error flag. Their rates are still those of the loop, because the state
widths do not depend on the clipped extra bits.

With the frame buffer granting 55.6% of cycles, which is the 17.8 bits per cycle of the
inbound feed, the same blocks run as follows. "Waits" counts cycles in which the loop had too
few bits. In none of these blocks did the fetch stop requesting because its queue was full,
so the loop only waits on the feed itself.

| Block | Bits per sequence | Feed limit | Rate | Waits |
|---|---|---|---|---|
| Predefined offset table | 17.8 | 1.00 | 1.12 | 235 of 537 |
| Fourteen offset codes at count 4 | 14.0 | 1.27 | 1.17 | 175 of 511 |
| Offset codes 8 to 11 | 11.5 | 1.55 | 1.64 | 65 of 367 |

The first and third rates exceed the feed limit because the words fetched before the first
state is read are not counted. The second block stays 8% below its feed limit, and the cause
was not found.

## Failed and unchecked

- Timing: no run meets 100 MHz or the 85 MHz floor, and no full-device run was made.
- Seeds: only seed 1 was routed. The other seeds were not run, because the gap is far
  larger than seed spread.
- Resources: the committed unit uses about 14,700 TRELLIS_COMB against the unit estimate of
  6,500 LUTs and about 1,000 more for sixteen offset banks (reach 5 doubles the banks). The
  wide shifts of the window and of the output pipeline take most of it.
- Rate of the one-sequence path: a block whose length tables are not RLE runs at 0.5
  sequences per cycle, because every change of length state waits for a row read. A 16 KB
  block of 5,461 such sequences then needs about 146 µs of decoding, against 120 µs for the
  whole block.
- Offset codes above 16 are clipped to 16 bits of extra bits, and the block is flagged. The
  sequence values of such a block differ from the reference model, which reads the full
  count. Only the error flag is defined for such a block.
