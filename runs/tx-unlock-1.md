# TX PLL unlock inside a last segment

A TX PLL unlock while a frame's last segment was being sent left the device's record of the
frame wrong. The controller saw the segment cut and ended the tag `LINK_LOST` with the flush, but
the device counted the frame in `FRAMES_GOOD` and logged nothing for it. A retrain on the TX pair
had the same fault until af22ed4; the unlock is the other source of the same gearing reset.

## Cause

An unlock drives `tx_gear_rst` through `tx_clocks_ready`. `tx_phy` then holds its output
register and every `ODDRX2F` in reset, so the words of the segment in flight stop reaching the
lanes, while `tx_merge` went on through `S_CONTENT` and `S_CRC` and wrote the end report
(`report_write <= last_segment`). `ctrl_inflight` closed the tag with the frame's own status.

## Fix

1c8169a. The merge keeps a cut flag for the segment being sent, set by `tx_gear_rst` on any
`tx_clk` edge after the header leaves. A last segment's end report waits in a three-stage line
until the third edge after the merge registers the CRC word (the `tx_phy` output register, the
`ODDRX2F` load, and the shift-out of the word's first two bits on each lane) and is dropped if
the gearing reset is seen on any of those edges. A cut segment is never reported, so its tag stays open
until the flush of the unlock's loss and the sweep of `ctrl_inflight` end it `LINK_LOST`. The
report FIFO (`async_fifo` with `SPARE` 4) raises its registered full flag while four or fewer
entries are free, so a last segment starts only with room for every report on its way.

The other ways a segment can miss the lanes were read in `tx_merge`. A flush segment cut by an
unlock is sent again, because the unlock's loss restarts the flush from tag 0. A stale segment
is skipped and never reported. A retrain resets the gearing only after eight `tx_clk` cycles
without a segment word, and the merge's `sending` output now also covers the report line.

## Tests before and after

| Test | d3cd4b3 | a52ab46 |
|---|---|---|
| `tx_unlock_last`, unlock 51 words into tag 20's last segment | FAIL: `FRAMES_GOOD 1 (pins 0), FRAMES_ERROR 8 (pins 9), ERROR_LOG_COUNT 8 (pins 9), no log entry for tag 20 ST_LINK_LOST` | PASS, 0 good and 9 errors after the first unlock, 2 and 10 after the second (cuts 79 and 78 words before the end) |
| `tx_merge_tb`, `tx_gear_rst` at every edge from E_hdr-2 to E_crc+6 | FAIL, 257 errors (reported though cut at offsets 1 to 132 of a 1,024-byte segment, and every report at E_crc+1) | PASS, 102 reports, 15 segments refused |
| `make tb-top` | 26 passed, 1 failed | 27 passed |

The second part of `tx_unlock_last` cuts the last segment of a 16 KB frame; on the old RTL it read
`FRAMES_GOOD 4 (pins 2), FRAMES_ERROR 8 (pins 10)`. `tb-top-selftest` gives 18 passed, and
`lint`, `txtop-lint` and `tb-top-lint` are clean. Every run used seed 1 of the testbench.

`tx_merge` alone at 125 MHz (`syn/ooc/ooc.sh`, seeds 1 to 4 side by side):

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB |
|---|---|---|---|---|---|
| d3cd4b3 | 108.81 | 109.28 | 116.48 | 115.82 | 1,868 |
| 1c8169a | 116.09 | 119.18 | 114.80 | 123.61 | 1,927 |

Neither meets 125 MHz. At d3cd4b3 the worst path of seed 1 ran from the report FIFO's write
pointer through its full compare and the start decision into `word`. The registered full flag
takes it off, and the worst paths of 1c8169a run from the read queue's fill count through `take`
and the flush decision into the queue front. The run record of the output check
(runs/integrity-1.md) gave 124.60 to 131.27 MHz on six seeds for the merge of 6208a95. The merge
changed since in 7ec673c (the parity function moved, same logic) and af22ed4 (the `sending`
output and the deferred retrain), neither was timed alone, and the drop to d3cd4b3 was not
traced.

## Not checked

A gearing reset is asserted asynchronously to `tx_clk`. One that arrives in the half cycle after
the third edge, while the last two bits of the CRC word are still being shifted out, cuts them
and is not seen, so the frame would be reported with its own status. What the device sends
after the clock returns is not checked, because the receiver of the testbench hunts for
alignment then. `tx_merge_tb` reads the report FIFO's write port inside the design.
