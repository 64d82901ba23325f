# FSE decoder out of context, bare loop

To separate the pair loop from the rest of the decoder, the loop alone was built in three
forms and run through the same flow (`syn/ooc/ooc.sh`, 100 MHz, seed 1). Each form holds only
the offset banks, a 96-bit window fed by one word per cycle, and the state and window
update. The length codes are taken as RLE with no extra bits. These test modules stay in
the build folder and are not part of the design.

| Form | TRELLIS_COMB | DPR16X4 | Fmax |
|---|---|---|---|
| Pair, first copy read at the start (as committed) | 7,978 | 320 | 34.60 MHz |
| Pair, first entry registered, next entry from the first copy at the end | 7,193 | 352 | 40.43 MHz |
| One sequence per cycle, first copy read at the start | 2,662 | 160 | 75.85 MHz |
| Pair as committed, every 32-way select and extraction built from LUT4, PFUMX and L6MUX21 instances | 5,394 | 148 | 58.01 MHz |
| Hand-mapped as above, with the first entry registered | 7,140 | 352 | 48.10 MHz |

Critical path of the registered-entry pair, in groups of nextpnr steps:

```
clk-to-q   0.46   0.46  window_TRELLIS_FF_Q_5.Q
...                      first sequence's state bits          to  4.53 ns
routing    3.00   7.52   to the candidate select
...                      candidate select, 32 ways            to 13.41 ns
...                      second sequence's state bits and the
                         first copy's 32-way select           to 24.73 ns
setup      0.00  24.73  entry_out_TRELLIS_FF_Q.M
```

The bare pair loop is as slow as the whole decoder (run 4, 34.63 MHz), so the surrounding
logic is not what limits the decoder. The loop needs two 32-way table selections and two
variable extractions in series, whichever copy is read first. After mapping this is about 25
logic cells and 20 ns of routing. The one-sequence loop has half of that and reaches
75.85 MHz, which is still a third short of the 100 MHz constraint that leaves room for the
full device.

The hand-mapped form puts each 32-way select in two slice steps: one PFU holds a 16-way
multiplexer and a LUT joins two of them. Its path is the first copy (2.4 ns to 6.1 ns), the
second copy read at the first entry's group, the candidate select (to 10.6 ns), the second
sequence's state bits (to 14.6 ns) and the state register (17.24 ns). Routing still takes
9.9 ns of it.

Open: the pair loop does not close at 75 MHz in any form, and the best form tried (58 MHz,
hand-mapped) is 42% short of the 100 MHz constraint. A different structure is needed before
the pair path can be timed in the full device. Candidates that were not tried are a
candidate table indexed by the pair's bits instead of two selects, and a faster clock for
the sequence decoder alone. The last one changes the clock plan.
