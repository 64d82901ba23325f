# Whole-design synthesis and pack

`make synth` reads every RTL file with `read_slang` (the ECP5 cell
library of the installed Yosys is passed with `-v`, so the primitives
keep their parameters) and runs `synth_ecp5 -top zstd_offload_top`.
`make pack` runs `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--pack-only` on the result with `constraints/zstd_offload.lpf`.

## Runs

The first two runs read the shared working tree while the engine units
were being changed, so their engine logic matches no single commit. The
exports of commits c655661 and 0b9c410 (`git archive`) did not
elaborate. A fourth run replaced `engine` by a blackbox with its port
list, to measure the rest of the design. The fifth, an export of commit
27e6575, is the figure to reproduce (`make synth pack` in a clean
checkout of that commit).

| Run | Source | Yosys time | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | working tree before c655661 | 28 min | 139,457 | 11,499 | 2,697 | 43,227 | 125 | 90 |
| 2 | working tree after c655661 | 26 min | 119,801 | 11,941 | 2,709 | 44,318 | 125 | 90 |
| 3 | exports of c655661 and 0b9c410 | fails | | | | | | |
| 4 | working tree at c06986d, engines as blackboxes | 1.7 min | 5,131 | 267 | 18 | 3,852 | 2 | 0 |
| 5 | export of 27e6575 | 17 min | 77,147 | 6,956 | 2,244 | 30,697 | 137 | 60 |

Run 5 packed as follows, with no warning.

```
Info: 	          TRELLIS_IO:      37/    365    10%
Info: 	              DP16KD:     137/    208    65%
Info: 	          MULT18X18D:      60/    156    38%
Info: 	             IOLOGIC:      25/    224    11%
Info: 	          TRELLIS_FF:   30697/  83640    36%
Info: 	        TRELLIS_COMB:  109941/  83640   131%
Info: 	        TRELLIS_RAMW:    2244/  10455    21%
```

Run 2, on the engine units of that afternoon, packed as follows.

```
Info: constraining clock net 'rx_eclk' to 250.00 MHz
Info: constraining clock net 'rx_clk' to 125.00 MHz
Info: constraining clock net 'tx_eclk' to 250.00 MHz
Info: constraining clock net 'tx_clk' to 125.00 MHz
Info: placed PLL 'clocks.tx_pll' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'clocks.rx_pll' at bel 'X1/Y4/EHXPLL_UL'
Info: placed PLL 'clocks.sys_pll' at bel 'X124/Y94/EHXPLL_LR'
Info: Promoted 'tx_phy.eclk_bank3' to bank 3 ECLK0.
Info: Promoted 'tx_phy.eclk_bank2' to bank 2 ECLK0.
Info: Promoted 'rx_phy.eclk' to bank 7 ECLK0.
Info: 	          TRELLIS_IO:      37/    365    10%
Info: 	              DP16KD:     125/    208    60%
Info: 	          MULT18X18D:      90/    156    57%
Info: 	             IOLOGIC:      25/    224    11%
Info: 	          TRELLIS_FF:   44318/  83640    52%
Info: 	        TRELLIS_COMB:  169399/  83640   202%
Info: 	        TRELLIS_RAMW:    2709/  10455    25%
```

Run 4 packed to 5,955 `TRELLIS_COMB`, 3,852 `TRELLIS_FF` and 18
`TRELLIS_RAMW` (7%, 4% and 0%) for the clocks, both links, the control
domain and the top level, with no warning.

Every port found its site and every `FREQUENCY` constraint found its net.
The logic does not fit: the packed combinational cells are 131% of the
device in run 5 and were 202% in run 2. Without the engines the design
packs to 5,955 of them (run 4), so the three engines of run 5 take about
104,000, near 34,700 each against the 15,200 LUT estimate of an engine.
The outbound merge alone, synthesized out of context from the working
tree, took 1,873 LUT4, 54 CCU2C, 3 DPR16X4 and 2 DP16KD, inside the
2,600 LUT estimate of the outbound link with its six pipeline slices.

## Cause and fix

The first `pack` target depended on the phony `synth` target, so every
pack repeated the half-hour synthesis. The netlist is now a file target
that depends on the sources, and `pack` depends on the file. A synthesis
that fails removes the netlist, so a later pack cannot pick up a stale
one. Run 2 started because a source had changed under the file target,
which is the intended behaviour.

`make pack` first passed with `TRELLIS_COMB` at 202%, because
`--pack-only` does not check the resource count. A check was added, and
it still passed run 5 at 131%: nextpnr writes a tab after `Info:`, and
the pattern expected spaces. With `[[:space:]]` in the pattern the
target fails on run 5 (`make: *** [mk/txtop.mk:83: pack] Error 1`), and
that failure stays listed until the engines fit.

| `make pack` on run 5 | Result |
|---|---|
| before the pattern fix | passes at 131% |
| after the pattern fix | fails, `TRELLIS_COMB: 109941/ 83640 131%` |

The exports of commits c655661 and 0b9c410 did not elaborate, because
`engine.sv` still connects 5-bit and 128-bit literal signals to the 4-bit
and 64-bit literal ports of the Huffman decoder and the executor
(`implicit named port 'lit_data' of type 'logic[63:0]' connects to value
of inequivalent type 'logic[127:0]'`). `make synth` failed as it should
and left no netlist behind.

## Checks seen to fail

`make txtop-pins-selftest` applies ten damaged copies of the constraints
file and each is refused with its own message. `make pack-selftest`
packs the netlist of run 5 with `spi_miso` left out of the constraints
file, and passes because nextpnr refuses it:

```
ERROR: IO 'spi_miso' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
```

## Not run

Placement and routing of the whole design, timing, the routed delays of
the clock crossings and the bitstream were not run, because the design
does not fit. The blackbox netlist of run 4 was made by hand and is not
a make target.
