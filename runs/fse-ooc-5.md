# FSE decoder out of context, run 7

Run 7 holds the first sequence's offset entry in registers. The candidate group is read from
a registered address and the pick comes from registered fields. The next first entry is read
from the first copy at the row of the second sequence's successor group and selected by the
low bits of the pair's next state. The window, the first sequence's field window and the
second sequence's field window are all registered and moved together. Command as in run 1,
and the reach 4 build adds `SLANG_ARGS=-GOF_REACH=4` with its own output folder. The RTL was
not committed.

| Figure | Run 4 (reach 5) | Run 7 (reach 5) | Run 7 (reach 4) |
|---|---|---|---|
| TRELLIS_COMB | 14,730 | 22,156 | 20,069 |
| TRELLIS_FF | 1,035 | 1,132 | 1,132 |
| DPR16X4 | 419 | 419 | 419 |
| DP16KD | 4 | 4 | 4 |
| Fmax `clk` | 34.63 MHz | 33.74 MHz | 35.30 MHz |

```
clk-to-q   0.46   0.46  first_TRELLIS_FF_Q_9.Q
routing    4.13   4.59  first[1]
logic      0.40   4.99  ll_stay_LUT4_C_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CC
...
setup      0.00  29.64  first_TRELLIS_FF_Q_5.M
```

The table selections left the critical path, but the three registered windows need wide
shifts by an origin formed with adders from the pointer and the entry fields. Yosys maps each
shift stage to its own LUT level, so those shifts became as deep as the loop they replaced.
The 28 logic steps take 5.6 ns and their routing 23.6 ns. The LUT count also rose by half,
and a change of length state now costs three cycles instead of two, because the field
windows must be rebuilt after the length entries reload.

Decision: this structure was dropped and the RTL returned to the run 4 version, which is
commit 3883f56. Mapping the run 4 netlist again with `synth_ecp5 -dff` gave the same logic
depth, so the synthesis settings were left at their defaults.
