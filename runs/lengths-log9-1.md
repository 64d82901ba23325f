# Draws of the log-9 length family, run 1

## Cause

The watchdog minimum of the specification adds the whole-block time of the slowest 16 KB frame
to the header work of three more table-building blocks. That time was taken from the one frame
of `lengths_log9_16k` in the rate cases, because the frame generator draws every family with a
single seed (the case name), so a single frame stood for the whole family.

## Fix

`scripts/gen_cases.py --case NAME --draw N` writes one rate case whose composer is seeded with
the case name followed by `/N`, together with the short cases that the stimulus writer also
reads. It refuses any folder inside `tests/cases`. `make latency-draw CASE=NAME DRAW=N` writes
the draw into `build/draws/NAME-N` and judges it with the testbench and `check_rates.py` rule of
`make latency-family`. Draw 0 is the rate case, and it came out byte for byte equal to
`tests/cases/rate/lengths_log9_16k.zst`.

## Runs

Commit 174157f, whose engine RTL is that of 2e7fdc0. The top-level testbench was built once by
`make rates-prepare` (1 min 41 s). The rate case through `latency-family` and then draws 0 to
16, three at a time, ran in 36 s:

```
make latency-family FAMILY=lengths_log9_16k
seq 0 16 | xargs -P 3 -I{} make latency-draw CASE=lengths_log9_16k DRAW={}
```

Every frame was also decoded by libzstd (`python3-zstandard` 0.23.0) and by `decode_frame` of
the reference model, which gave the same 16,384 bytes. Each has a raw block of 64 bytes and
one compressed block without literals, with literal lengths in RLE mode (code 0), an FSE match
length table of log 9, the predefined offset table (log 5) and offset codes 3 to 5 only. Every
match is 3 or 4 bytes long except the last one, which fills the frame to 16 KB. Each frame
passed the testbench's content check, 16 segments compared word for word. The testbench was
seen to fail the scenario of draw 5 with one expected word changed (`segment 0 of tag 0 word
48`), and `check_rates.py` then reported it as not measured.

| Draw | Sequences | 3-byte | 4-byte | Last match | Pairable share | First byte (µs) | Whole block (µs) |
|---|---|---|---|---|---|---|---|
| 0, rate case | 4,651 | 2,285 | 2,365 | 5 | 0.018 | 24.415 | 200.086 |
| 1 | 4,666 | 2,346 | 2,319 | 6 | 0.003 | 24.695 | 201.654 |
| 2 | 4,667 | 2,348 | 2,319 | 4 | 0.012 | 24.535 | 201.022 |
| 3 | 4,654 | 2,298 | 2,355 | 6 | 0.008 | 24.583 | 200.838 |
| 4 | 4,670 | 2,362 | 2,307 | 6 | 0.008 | 24.607 | 201.478 |
| 5 | 4,664 | 2,337 | 2,326 | 5 | 0.000 | 24.535 | **201.702** |
| 6 | 4,651 | 2,285 | 2,365 | 5 | 0.011 | 24.399 | 200.494 |
| 7 | 4,652 | 2,289 | 2,362 | 5 | 0.012 | 24.455 | 200.494 |
| 8 | 4,666 | 2,345 | 2,320 | 5 | 0.003 | 24.463 | 201.566 |
| 9 | 4,678 | 2,393 | 2,284 | 5 | 0.018 | 24.679 | 201.158 |
| 10 | 4,658 | 2,313 | 2,344 | 5 | 0.003 | 24.711 | 201.294 |
| 11 | 4,650 | 2,282 | 2,367 | 6 | 0.013 | 24.535 | 200.382 |
| 12 | 4,646 | 2,264 | 2,382 | 4 | 0.024 | 24.255 | 199.478 |
| 13 | 4,671 | 2,364 | 2,307 | 4 | 0.017 | 24.463 | 200.902 |
| 14 | 4,647 | 2,268 | 2,379 | 4 | 0.009 | 24.423 | 200.422 |
| 15 | 4,665 | 2,341 | 2,323 | 5 | 0.002 | 24.527 | 201.630 |
| 16 | 4,672 | 2,369 | 2,302 | 5 | 0.006 | 24.407 | 201.654 |

The 3-byte and 4-byte columns include the last match when it is 3 or 4 bytes long. The pairable
share is the manifest's figure. The rate case gave the same figures through `latency-family` and
through `latency-draw`. The largest is draw 5:

```
latency tb_top latency_lengths_log9_16k lengths_log9_16k tag 0: first byte 24.535 us, last byte 201.702 us after the last word in
PASS tb_top latency_lengths_log9_16k: 1 transfers, 16 segments, 1 frames ended (0 LINK_LOST, 0 flush segments ignored), 0 losses, 1993 words held at rx pause, 0 tx pauses, 231.1 us
MISS latency lengths_log9_16k: first byte 24.5 us against 50, whole block 201.7 us against 120
```

Over the 17 frames the whole block follows the number of sequences outside the pair rule
(sequences times one minus the pairable share), with a correlation of 0.94 and about 1.3 cycles
for each such sequence. The mechanism was not probed.

## Watchdog term

201.702 µs is 15,128 cycles at 75 MHz, rounded up. The specification's section "Watchdog
limit", `SLOWEST_FRAME_CYCLES` in `scripts/rate_bounds.py` and the total in
`tests/test_rate_bounds.py` now take it.

| Term (cycles) | Before | After |
|---|---|---|
| slowest 16 KB frame, whole block | 15,007 (rate case, 6208a95) | 15,128 (draw 5) |
| three more table-building blocks | 5,100 | 5,100 |
| their table hand-over | 2,334 | 2,334 |
| their Huffman table fills | 1,593 | 1,593 |
| longest active time | 24,034 (320.5 µs) | 24,155 (322.1 µs) |
| minimum of `WATCHDOG_LIMIT` | 32,768 | 32,768 |

The minimum stays 8,613 cycles (114.8 µs) above the longest active time. `make docs-test`
(31 passed), `scripts/check_docs.py` and `make cases-check` pass. `test_specification_watchdog`
was seen to fail on the specification of d2bf9a1 against the new script, whose table still
gave 15,007 and 24,034.

## Not checked

- The figure is the largest of 17 measured frames, not a bound. No search for the slowest draw
  was made, and more draws may give a larger time.
- Each frame ran once, on an idle device with testbench seed 1, as `latency-family` runs it.
- The family check above was a script outside the repository. No committed test checks the
  structure of `lengths_log9_16k`, drawn again or not.
- The rate case in `tests/cases` is unchanged, so the CI line `latency-lengths_log9` and its
  listed miss still give 200.1 µs.
- No frame of the family with four table-building blocks was built or run. The other watchdog
  terms are still added in series.
- `make ci` was not run as a whole.
