# FSE decoder out of context, run 1

The first complete `fse_decoder` was synthesized alone and placed and routed with a 100 MHz
constraint on `clk`. The loop read the current offset entry from the first bank copy, found the
second sequence's candidates in the second copy, and shifted a 96-bit window that was formed at
the start of the cycle from the word buffer and a bit pointer.

Command (from the repository root):

```
make fse-ooc
# runs: syn/ooc/ooc.sh fse_decoder build/fse/ooc <files>
#   yosys: read_slang --top fse_decoder <files>; synth_ecp5 -top fse_decoder
#   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static
#                --freq 100 --seed 1
```

Settings: `OF_REACH = 5` (32 banks), seed 1. The RTL of this run was not committed.

| Figure | Value |
|---|---|
| TRELLIS_COMB | 16,129 |
| TRELLIS_FF | 905 |
| DPR16X4 (TRELLIS_RAMW) | 419 |
| DP16KD | 4 |
| Fmax `clk` | 26.67 MHz (FAIL at 100 MHz) |

Critical path, first and last lines of the nextpnr report:

```
clk-to-q   0.46   0.46  of_state_TRELLIS_FF_Q_6.Q
routing    2.13   2.59  of_state[6]
logic      0.21   2.80  of_table.g_bank[1].first.0.1$DPRAM_COMB0.F
routing    0.70   3.50  of_table.g_bank[0].first.0.1_DO[1]
...
setup      0.00  37.49  of_state_TRELLIS_FF_Q_5.M
```

The path has 33 logic steps and 34 routing steps, and routing takes 29.8 ns of the 37.5 ns.
It runs from the offset state through the first copy, the window shift by the sum of the
entry widths, the candidate extraction and the select back into the offset state. Every field
was extracted by shifting the whole window by an amount that was itself the output of an
adder on the entry fields, so the shifts and adders followed each other.

Fix for run 2: the window is kept as a register already aligned to the bit pointer, the
per-candidate extraction is replaced by one extraction after the candidate select, and the
extra-bit counts of the length codes are stored in the rows at table write time.
