# Link timing, run 1

The first whole-design place and route (runs/pnr-2.md) missed tx_clk at 51.83 MHz and rx_clk at 105.50 MHz against 125 MHz, with one worst path in the merge and one in the framer. Both units were changed and timed alone before and after with syn/ooc/ooc.sh at 166 MHz, a third above the link clocks, on seed 1:

```
MHZ=166 sh syn/ooc/ooc.sh tx_merge OUT rtl/pkg/zstd_pkg.sv rtl/link/tx_crc_pkg.sv \
  rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/link/tx_merge.sv
MHZ=166 sh syn/ooc/ooc.sh rx_framer OUT rtl/pkg/zstd_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/link/rx_align.sv rtl/link/rx_framer.sv
```

The "before" runs are of the sources at 0a499f9. The seed 1 "after" runs were made on sources that differ from 45bbaa7 only in comment wrapping and line breaks. The figures are the last Fmax lines of nextpnr's log. The summary that ooc.sh prints lists only `ctrl_clk` for the merge, because nextpnr pads the name `'clk'` with spaces on that line and fmax.py does not match it, so its PASS line for the merge is wrong and was not used.

## Merge

The staging buffer was read with an address formed in the same cycle from its own output. The DP16KD output (5.05 ns clock to out) fed the 64-bit CRC update, the epoch and start checks and the stale-segment skip adder, which led back to the read address.

```
clk-to-q  5.05  5.05 Source staging.0.0.DOB0
   setup  0.00 18.61 Source staging.0.0_DOB1_..._TRELLIS_FF_Q.M
8.98 ns logic, 9.63 ns routing
```

The fix has three parts:

- The CRC takes each segment word from the `word` output register a cycle after it is sent, and the CRC word folds in the last segment word. The update is written as parities of constant selections. A header presets the CRC to 0xFFFFFFFF in its own cycle.
- The staging buffer is read ahead into a queue of four entries (TRELLIS_DPR16X4). Reads are issued from the registered fill only, so no send decision reaches the DP16KD address. A stale segment is dropped one word a cycle behind idle words, where it used to be skipped in one step.
- The collector's room check is registered and asks for one word more than a segment.

Staging space is still freed only when the sender takes a word, not when it is read ahead.

| Step | Fmax (MHz) | Critical path | Path (ns) |
|---|---|---|---|
| 0a499f9 | 53.73 | staging output, CRC | 18.61 |
| CRC from the output register | 70.58 | staging output, skip adder, read address | 14.17 |
| read queue | 111.19 | room check, collector write enable | 8.99 |
| registered room check | 128.22 | `word`, CRC trees, `word` | 7.80 |
| CRC preset in the header cycle | 113.43 | queue front, `can_start`, `word` | 8.82 |

The last row is the committed source. The preset removes one select in front of the CRC trees, yet that run placed 14.79 MHz lower on a different path. The committed source was then placed on two more seeds, and its three paths all run between registers through a few LUTs, mostly on routing:

| Seed | Fmax (MHz) | Critical path | Path (ns) |
|---|---|---|---|
| 1 | 113.43 | queue front, `can_start`, `word` | 8.82 |
| 2 | 109.60 | `queue_read`, `take`, a clock enable | 9.12 |
| 3 | 124.10 | collector `offer`, `committed` clock enable | 8.06 |

The seed 1 path:

```
clk-to-q  0.46  0.46 Source queue.0.3_DO_3_..._TRELLIS_FF_Q.Q
   logic  0.22  3.07 Source pair_ready_LUT4_C.OFX
   setup  0.00  8.82 Source word_TRELLIS_FF_Q_13.M
2.37 ns logic, 6.45 ns routing
```

| Resource | 0a499f9 | After |
|---|---|---|
| TRELLIS_COMB | 2,053 | 1,423 |
| TRELLIS_FF | 413 | 440 |
| TRELLIS_RAMW | 3 | 19 |
| DP16KD | 2 | 2 |

The segment format, the order of segments and the pause and flush rules are unchanged. Counted from the commit of its segment, a segment header now reaches the sender two cycles later than before. A segment committed that late follows the previous CRC word after idle words instead of directly.

## Framer

The framer's end-of-transfer decision compared the aligner's `word` with the idle words in the cycle it arrived, behind the route from `rx_align`. The word and its idle and start compares are now registered at the framer input, and the state machine runs on the held copy, so every framer output (`start`, `data_valid`, `finish`, `cancel`, `realign`) comes one `rx_clk` cycle later than before. The word's part of the transfer CRC is formed beside the held word, as before.

The held word exposed the last-index adder (length plus 3, shifted, limited to 30, less 1), which had been timed from an input port. It is now taken as 29 for lengths up to 116 bytes and as (length - 1) / 4 above. The old form wrapped in 14 bits for lengths of 16,381 to 16,383 bytes and framed such a transfer as 30 data words, which the format does not allow.

| Step | Fmax (MHz) | Critical path | Path (ns) |
|---|---|---|---|
| 0a499f9 | 185.67 | CRC compare into `crc_passed` | 5.39 |
| registered input stage | 145.67 | held length, last-index adder | 6.86 |
| last index without the rounding adder | 197.24 | CRC compare into `crc_passed` | 5.07 |

| Resource | 0a499f9 | After |
|---|---|---|
| TRELLIS_COMB | 583 | 549 |
| TRELLIS_FF | 214 | 247 |

A framer run alone cannot show the reported path, because `word` is an input port with no delay there. Only the whole design shows whether the route from `rx_align` now fits.

## Not run

The whole design was not placed and routed again, so neither clock is shown to meet 125 MHz. The merge alone reaches 109.60 to 124.10 MHz on three seeds, below the 125 MHz of tx_clk, so tx_clk is expected to miss again until the start decision, the queue read and the collector's commit are cut further. The framer was run on seed 1 only, and `rx_align` and `rx_framer` were not timed together. The ready round-trip budget in the interface chapter still counts one cycle for the framer start pulse, and it needs two (16 ns), which leaves 51 ns of margin instead of 59.
