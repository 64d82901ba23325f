# FSE decoder out of context, run 2

Run 2 keeps the window as an aligned register and extracts the second sequence's state bits
once, after the candidate select. Command and settings as in run 1 (`make fse-ooc`,
`OF_REACH = 5`, seed 1). The RTL of this run was not committed.

| Figure | Run 1 | Run 2 |
|---|---|---|
| TRELLIS_COMB | 16,129 | 14,856 |
| TRELLIS_FF | 905 | 1,022 |
| DPR16X4 | 419 | 419 |
| DP16KD | 4 | 4 |
| Fmax `clk` | 26.67 MHz | 27.26 MHz |

```
clk-to-q   0.46   0.46  of_table.read_set_TRELLIS_FF_Q.Q
routing    1.79   2.26  active_set[2]
logic      0.21   2.46  of_table.g_bank[0].first.0.0$DPRAM_COMB3.F
...
setup      0.19  36.68  ml_rows.0.0.ADB5
```

The worst path now ends at the match length row address through the single-path state
update. Nested shifts such as `((window << extra_sum) << code) >> 78` were folded by Yosys
into shift cells with a computed offset, which places a carry chain in front of each shift.
The report shows about ten carry cells in series on this path.

Fix for run 3: every field is taken with one shift or part select whose amount is a
register or a stored entry field, and the constant parts of the offsets (`18 - bits`,
`95 - skip`) are registered when the length entries load.
