# Draws of the log-9 length family, run 2

## Cause

The watchdog term and the family's listed figure were the slowest of 17 frames (draw 5, 201.70
µs, run 1), which is not a bound. Of 300 draws at 0d6e5e1, 18 passed it, the slowest being draw
222 at 201.77 µs. Run 1 had also tied the whole block to the sequences outside the pair rule, at
about 1.3 cycles each, without tracing the mechanism.

## Fix

The FSE decoder paces the block. With a match length table of log 9 the decoder never runs in
fast mode, so a sequence takes an offset step, a state step and a cycle in which the next entry
arrives from the block RAM row. A match length state that reads no bits lets the offset step
take the state bits, and the sequence takes two cycles. Such states exist only for a code with
more than 256 states. The last sequence reads no state bits. A block therefore decodes in
3N - Q - 1 cycles, where Q is the number of sequences with a quiet length state. The window test
can fail only in the cycle after two steps in a row, which here is the row read, so the refill
never adds a cycle. Run 1's correlation came from Q. A normalized table gives code 0 or 1 more
than 256 states unless the 3- and 4-byte counts are close, so near-even draws have Q = 0 and are
the slowest.

The whole block is the header stage's cycles on the compressed block, the decode, and a rest of
319.6 to 321.5 cycles on all 360 frames. The bound takes at most 5,440 sequences, Q = 0, the
header stage at its budget and a rest of 322 cycles: 1,700 + 322 + 16,320 = 18,342 cycles
(244.56 µs). `scripts/gen_cases.py --corner` and `make latency-draw CORNER=` write the corners,
and `test_lengths_log9` checks the family's structure (it failed with a 65-byte raw block and
with the counted table in place of the even one). `test_specification_watchdog` failed on the
specification of 0d6e5e1 (six mismatches) and passes at 3079002.

## Runs

RTL of d3cd4b3, generator of 0d6e5e1, testbench seed 1, each frame alone on an idle device.

```
make rates-prepare
seq 0 299 | xargs -P 6 -I{} make latency-draw CASE=lengths_log9_16k DRAW={}
make latency-draw CASE=lengths_log9_16k CORNER=C DRAW=d   # six corners, d 0 to 9, six at a time
PYTHONPATH=model python3 scripts/trace_frame.py build/draws/NAME/cases/rate/lengths_log9_16k.zst V
build/tbunit/hdr/hdr_tb +vectors=V +seed=1 +grant=100 +stall=0
build/rates/tbunit/fse/fse_tb +vectors=V +seed=1 +grant=100 +stall=0   # and +grant=56
build/rates/tbunit/exec/exec_tb +rate +vectors=V +seed=1
```

The 300 draws took 4 min 5 s and the 60 corner frames 1 min 0 s. Every frame passed the
testbench's content check.

```
latency tb_top latency_lengths_log9_16k lengths_log9_16k tag 0: first byte 24.575 us, last byte 201.774 us after the last word in
latency tb_top latency_lengths_log9_16k lengths_log9_16k tag 0: first byte 26.623 us, last byte 232.947 us after the last word in
rate lengths_log9_16k-short-0 block 1: 5439 sequences in 16314 cycles
rate lengths_log9_16k-short-0 frame: 16384 bytes in 5503 cycles
```

| Frames | Sequences | Quiet | Bits a sequence | Header (cycles) | FSE unit (cycles) | First byte (µs) | Whole block (µs) | Rest (cycles) |
|---|---|---|---|---|---|---|---|---|
| draws 0 to 299 | 4,640 to 4,688 | 0 to 179 | 10.40 to 10.46 | 814 to 820 | 13,776 to 13,993 | 24.13 to 24.79 | 198.83 to 201.77 | 319.6 to 321.5 |
| short, 10 | 5,439 | 0 | 10.42 to 10.44 | 818 | 16,314 | 26.39 to 26.40 | 232.715 to 232.723 | 319.6 to 320.2 |
| narrow, 10 | 5,439 | 0 | 9.00 | 818 | 16,314 | 26.39 | 232.715 to 232.731 | 319.6 to 320.8 |
| wide, 10 | 5,439 | 0 | 17.00 | 818 | 16,314 | 26.39 | 232.715 | 319.6 |
| offset_table, 10 | 5,439 | 0 | 6.81 to 6.82 | 835 | 16,314 | 26.62 | 232.947 | 320.0 |
| long, 10 | 4,080 | 0 | 10.41 to 10.44 | 818 | 12,237 | 23.15 to 23.16 | 178.360 to 178.368 | 320.0 to 320.6 |
| counted, 10 | 5,439 | 5,422 | 9.42 to 9.45 | 818 | 10,893 | 22.10 | 160.424 to 160.440 | 319.8 to 321.0 |

Draws 0 and 5 gave 200.086 and 201.702 µs, as in run 1. The FSE unit count was 3N - Q - 3 on
every frame, or one more when the first sequence is quiet, and it was unchanged with 56% of frame
buffer requests granted. The executor took 5,503 cycles for the 5,439 sequences of a short corner.

| Watchdog term (cycles) | Before | After |
|---|---|---|
| 16 KB frame of `lengths_log9_16k` | 15,128 (draw 5) | 18,342 (bound) |
| three more table-building blocks, hand-over, fills | 9,027 | 9,027 |
| longest active time | 24,155 (322.1 µs) | 27,369 (364.9 µs) |
| margin to 32,768 | 8,613 (114.8 µs) | 5,399 (72.0 µs) |

## Not checked

- The rest (322 cycles) is measured, not derived, and the header stage is taken at its budget,
  not at a measured worst case. Nothing checks the rest again when the checksum finish, the
  segmenter or the merge changes.
- No frame had 5,440 sequences. The generator's last match is 4 to 6 bytes, so the corners have
  5,439, and the extra sequence is covered by arithmetic only.
- Each frame ran once with testbench seed 1. Q and the rest were computed from the run logs by a
  script that is not in the repository.
- The CI latency line still times only the committed rate case.
