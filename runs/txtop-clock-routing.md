# Clock structure routed on the device

The pin plan puts the board reference on the UR PLL input and feeds the
system PLL from the same pin over the clock network, and it splits the
outbound lanes over banks 2 and 3 with one edge clock each. Neither was
certain to route in nextpnr, so the three PLLs, `tx_phy` and `tx_flow`
were placed and routed alone before the top level was written.

The harness was a throwaway top in `build/txtop/exp` (not committed). It
held `clocks`, `tx_phy` driven by a counter, `tx_flow`, and a counter on
each of `rx_eclk` and `core_clk`, with the reference, link and flow pins
of `constraints/zstd_offload.lpf`. It was synthesized with
`read_slang -v <yosys>/ecp5/cells_bb.v ... ; synth_ecp5` and run through
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf exp.lpf`.

```
Info: placed PLL 'clocks.tx_pll' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'clocks.sys_pll' at bel 'X124/Y94/EHXPLL_LR'
Info: placed PLL 'clocks.rx_pll' at bel 'X1/Y4/EHXPLL_UL'
Info: Promoted 'phy.eclk_bank3' to bank 3 ECLK0.
Info: Promoted 'phy.eclk_bank2' to bank 2 ECLK0.
Info: Max frequency for clock     '$glbnet$tx_clk': 164.99 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rx_pll_clk': 403.71 MHz (PASS at 250.00 MHz)
Warning: net 'tx_eclk' does not exist in design, ignoring clock constraint
```

| Question | Result |
|---|---|
| TX and RX PLLs on their dedicated inputs | yes, UR and UL |
| system PLL fed from the reference pin over the clock network | routes, placed at LR |
| 17 ODDRX2F over two banks, one ECLKSYNCB each | routes, one edge clock per bank |
| `FREQUENCY NET` names | the harness named the TX PLL output `tx_pll_clk`, so the `tx_eclk` constraint was ignored |

The ignored constraint led to two changes: the top level names the PLL
outputs `tx_eclk` and `rx_eclk`, and `make pack` fails on any nextpnr
warning that a constrained net does not exist. The skew between the two
bank edge clocks and the routed delays of the clock crossings were not
examined in this run.
