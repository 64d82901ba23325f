# Faults found at the pins, tests before and after their mends

Nine faults were shown at the pins of `zstd_offload_top` at 2e7fdc0 (design review rows P1 to
P9). Each got a test in the project's own testbenches, which was run on the RTL of 2e7fdc0 and
failed, and then on the mended RTL and passed. The lines below are those runs, seed 1 unless
named.

| Fault | Test | Before (2e7fdc0) | After | Mend |
|---|---|---|---|---|
| Short one-stream Huffman section refused by the header stage | `tb-unit-hdr` on `tests/cases/short_huffman` (64 frames) | `FAIL one_stream_three_literals seed 1`, `block 0: error 5, expected 0`; 170 passed, 102 failed | 272 passed, 0 failed | 6dec65e |
| Last one-symbol pair wrapping past bit 63 taken as overrun | `tb-unit-huf` on the same set | `FAIL four_streams_wrapped_pair seed 1`, `lit_error 1, expected 0`; 256 passed, 16 failed | 272 passed, 0 failed | 6dec65e, 6d0f3f8 |
| Lane 0 about 8 ns late, never aligned | `tb-top` scenario `lane_groups` | `LINK_LOST for tag 1, which saw no link loss` | 30 transfers, 30 frames ended, 10 `LINK_LOST` (the first transfer after the reset on the four settings with lane 0 late, and the six planted bad start words) | d2d6638 |
| Descriptor pushed into a full queue | `tb-top` scenario `queue_full`, seeds 1 to 3 | `no answer for tag 25 after 1000 us (30 transfers started, 0 waiting)` | 123 transfers, 123 frames ended, 3,361.9 us | 1905360 |
| `IDLE_B` after a CRC word counted twice | `tb-top` scenario `idle_slip` | `the receiver holds 2 link errors, expected 1` | 2 frames ended, 0 losses | 2e5526f |
| Tag reused during the end-of-epoch sweep | `tb-top` scenario `flush_reuse`, seeds 1 to 3 | `register 0b reads 00000007, expected 00000008` | 9 frames ended (8 `LINK_LOST`), counters and log agree | dee2d1a |
| Retrain on the TX pair cut a segment | `tb-top` scenario `tx_retrain` | `forwarded clock stopped for 46.0 ns inside segment 3 of tag 0, after 33 words` | 7 frames ended, 3 losses, counters and log agree | af22ed4 |
| Busy and aligned levels into synchronizers from logic | `make crossings` | `status_sync bit 2 into ctrl_clk comes from logic ($logic_or)`, `rx_sync bit 1 ... from logic ($eq)`; 4 problems | every synchronizer takes a register of its source clock | 70ad8e2 |
| Pack over the device passed; listed miss passed when not measured | `utilisation-selftest`, `run-checks-selftest` | the old grep passed `84187/83640 100%`; the old script passed a listed check that printed `FAIL` | both refuse their bad inputs | 73c25b2, 039df07 |

The one-line mend proposed for the framer (`idle_b_due` from the word received) was not enough
on its own: the registered CRC verdict then cleared the slip's error a cycle later and the
test read 0 link errors. The slip is now counted with the verdict.

Two mends were first built with more registers and taken back for area at 98% fill. The
in-flight table with registered counter increments packed the whole design to 83,181 cells
against 82,114 for the committed form (`ctrl_inflight` alone 88.83 to 91.11 MHz against
73.39 to 81.55 on three seeds, target 67). The Huffman overrun exception from a registered
last-decode flag (6d0f3f8) is 7,631 cells out of context against 7,650 for the first form, and
reaches 97.84 to 105.19 MHz on seeds 1 to 5 (`make huf-ooc`), against 102.01 to 106.87 at
2e7fdc0. Seed 1 misses 100 MHz on the step RAM to position adder path, which the mend did not
change.

Not run for this record: the Murphi models (no rule that they encode changed), and the full
rate families on the mended units (they run in CI and in `make release`).
