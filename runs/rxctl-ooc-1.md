# Inbound link and control domain, out of context

`make rxctl-ooc` synthesizes each fabric module of the inbound link and the control domain
alone (Yosys `read_slang`, `synth_ecp5`) and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, seed 1,
with every clock a third above its rate: rx_clk 166 MHz, core_clk 100 MHz, ctrl_clk 67 MHz.
nextpnr exits with an error on a missed clock, and the target fails on that or on a log
without a post-route Fmax line for every constrained clock.

## First run

The first run missed rx_clk in three modules.

```
rxctl-ooc: rx_align clk 155.42 MHz (FAIL at 166.00 MHz), 675 LUT4, 315 FF
rxctl-ooc: rx_framer clk 128.16 MHz (FAIL at 166.00 MHz), 833 LUT4, 146 FF
rxctl-ooc: rx_dispatch clk 143.43 MHz (FAIL at 166.00 MHz), 1091 LUT4, 700 FF
```

An earlier trial of the dispatcher alone, with the first six free pages found by one
counting loop in a single cycle, reached 95.47 MHz. Its path ran from the alloc bits through
the running count into the candidate registers (2.85 ns logic, 7.62 ns routing).

## Causes and fixes

The dispatcher's free-page view is now a pipeline of registers: the free mask, the count of
free pages ahead of each page within each half of the twelve, the ranks, and the candidate
list with its matching count. The page counts are compared with the frame's page need and with
each other, and each engine's page list is masked to the need, one stage before the engine
choice, so the choice is a small function of registered bits followed by a three-way
multiplexer. The view lags the alloc bits by five cycles, which is safe because only the
dispatcher takes pages and a transfer lasts at least 32 words. The framer events reach the
frame buffer two cycles later than before.

The framer's CRC-32 update was written as a bit-serial loop, which synthesized to a chain of
about ten LUT levels from the CRC register back to itself. It is now the parity of a constant
row of the 64 inputs (CRC and word) for each result bit, computed at elaboration from the same
serial function. The CRC word is compared in the following cycle against registered copies.

The aligner took the and of the eight lane locks straight into its state register. The lock
is now registered and the lane offsets are captured in the cycle where every lane is locked.

## Result

After the fixes (`make rxctl-ooc`, commit 5a7668a, seed 1):

| Module | Clock | Before (MHz) | After (MHz) | Target (MHz) | LUT4 | FF |
|---|---|---|---|---|---|---|
| rx_align | rx_clk | 155.42 | 174.46 | 166 | 706 | 316 |
| rx_framer | rx_clk | 128.16 | 170.44 | 166 | 541 | 210 |
| rx_dispatch | rx_clk | 143.43 | 170.68 | 166 | 1,131 | 898 |
| ctrl_link_monitor | ctrl_clk | not read | 226.86 | 67 | 89 | 93 |
| ctrl_link_monitor | rx_clk | 646.83 | 646.83 | 166 | 89 | 93 |
| ctrl_inflight | ctrl_clk | not read | 83.33 | 67 | 381 | 580 |
| ctrl_inflight | rx_clk | not read | 214.50 | 166 | 381 | 580 |
| ctrl_inflight | core_clk | 815.00 | 815.00 | 100 | 381 | 580 |
| ctrl_spi | ctrl_clk | 200.24 | 200.24 | 67 | 318 | 89 |
| ctrl_registers | ctrl_clk | 462.96 | 462.96 | 67 | 609 | 19 |

The first summary reported no Fmax line for the clocks that nextpnr prints with padding
(`clock    'clk'`), so those rows failed as unread. The summary now allows the padding. The
control modules did not change between the runs. The LUT and FF figures are from the Yosys `stat` of each module. The dispatcher's remaining
critical path runs from the transfer's page list through the engine select to the frame
buffer address. The in-flight table's runs from the event FIFO's read pointer through the tag
table and the error log write, with margin of 24% against its target.

## Second round

A later change placed the engine choice in a register stage of its own, one-hot, ahead of the
page list, registered the aligner's idle compares and rewrote the CRC rows and the SPI slave.
The first attempt at the choice, which took the page list from the chosen engine in the cycle
that flips the alloc bits, fell to 145.73 MHz (path from the registered status through the
list multiplexer and the page decoder into alloc). It was replaced before commit. With
commit d7bebea every clock is met again (`make rxctl-ooc`, seed 1):

| Module | Clock | Fmax (MHz) | Target (MHz) | LUT4 | FF |
|---|---|---|---|---|---|
| rx_align | rx_clk | 173.31 | 166 | 657 | 318 |
| rx_framer | rx_clk | 170.44 | 166 | 541 | 210 |
| rx_dispatch | rx_clk | 186.46 | 166 | 998 | 1,045 |
| ctrl_link_monitor | ctrl_clk, rx_clk | 226.86, 646.83 | 67, 166 | 89 | 93 |
| ctrl_inflight | ctrl_clk, rx_clk, core_clk | 84.37, 254.07, 1009.08 | 67, 166, 100 | 435 | 580 |
| ctrl_spi | ctrl_clk | 194.25 | 67 | 57 | 89 |
| ctrl_registers | ctrl_clk | 462.96 | 67 | 609 | 19 |

The framer kept the least margin (3%). Seeds 2 and 3 put it at 156.81 and below, with the path
from the CRC register through the CRC word compare into the error count. Its CRC now runs a
cycle behind the words, the word's part of each update is formed as the word arrives, and the
CRC verdict reaches the error count a cycle later. With commit 7596252:

| Module | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | FF |
|---|---|---|---|---|---|
| rx_framer | 185.67 | 173.70 | 176.15 | 499 | 214 |
| rx_dispatch | 186.46 | 181.29 | not run | 998 | 1,045 |
| rx_align | 173.31 | 174.31 | not run | 657 | 318 |

The control modules were run with seed 1 only.

## Not checked

`rx_phy` is not run out of context, because its DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF need
the placed pins of the full design. The crossings between the clocks are cut in these runs
(each module sees its other clocks only through synchronizer flops), so their routed delay
bounds are checked only in the full-device run. Only seed 1 was run, and no I/O timing is
applied out of context.
