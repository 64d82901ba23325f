# FSE decoder out of context, runs 3 and 4

Run 3 removes the computed shift offsets. Run 4 then changes the bank outputs and the
candidates from unpacked to packed arrays. Command and settings as in run 1. Run 3 is the
RTL of commit 0481f0f.

| Figure | Run 3 | Run 4 |
|---|---|---|
| TRELLIS_COMB | 14,483 | 14,730 |
| TRELLIS_FF | 1,035 | 1,035 |
| DPR16X4 | 419 | 419 |
| DP16KD | 4 | 4 |
| Fmax `clk` | 35.30 MHz | 34.63 MHz |

Run 4, first and last lines of the critical path:

```
clk-to-q   0.46   0.46  of_table.read_set_TRELLIS_FF_Q.Q
routing    1.87   2.33  active_set[2]
logic      0.21   2.54  of_table.g_bank[2].first.0.4$DPRAM_COMB0.F
...
setup      0.00  28.88  window_TRELLIS_FF_Q_88.M
```

A depth count on the run 3 netlist found a chain of 15 LUTs behind the bank outputs. The
variable index into an unpacked array of bank outputs had become a priority chain, not a
tree. Packed arrays give trees (run 4), but the routed figure did not change, because the
path still holds the first copy (6 steps), a 7-bit subtract chain for the candidate end
positions, the candidate select and a 7-bit shift of the window, with 26 routing steps
taking 22.8 ns.

Fix for run 5: the window move is split into an early part (a shift by an origin formed from
registers) and a late 25-way select by the second candidate's `rest` field, and the first
copy's read address is kept in four registers to cut its fanout.
