# Release checks, first run

`make release` runs every release check from the committed files and writes
`build/release/summary.txt`, one line per check and a closing count. The
checks were run one target at a time on an export (`git archive`) of commit
7bc2d38, with the release files of this record copied in. No full
`make release` has completed, because the design does not fit the device
and its place and route cannot finish.

## Results at 7bc2d38

| Check | Command | Result |
|---|---|---|
| synth | `make synth` (17 min) | 78,593 LUT4, 30,953 TRELLIS_FF, 137 DP16KD, 60 MULT18X18D |
| timing | four seeds of `flow.mk`, `pnr_summary.py`, `release_timing.py` | not run to the end, see below |
| crossings | `release_crossings.py` on the seed 1 log | not run, no routed log |
| pack | `ecppack` of the seed 1 configuration | not run, no routed configuration |
| coverage | `make tb-top-coverage`, `release_coverage.py` | pass, 3,328 of 3,479 lines (95.7%) |
| netlist-smoke | `tb-top-smoke` on the netlist | not run |
| four-state | `xcheck_top_tb` on the netlist under Icarus | pass |
| rates | `engine-rate-sim`, `fse_tb` at grant 100 and 56, `release_rates.py` | 22 misses |

Place and route of seed 1 packed to 133% of the logic cells
(`TRELLIS_COMB: 111333/ 83640 133%`) and was still in the static placer
after 31 minutes, when it was stopped. Its log was deleted so that a later
run does not take it as done.

The coverage run had two failing scenarios (`short`, no answer for tag 37
of `corrupt_content_over_limit`, and `skew`), which the check reports
beside the share. The smoke test uses `short`, so it would fail on the
netlist for the same reason.

The four-state run took 27 minutes, nearly all of it the Icarus compile
of the flat netlist (5.3 GB). Every output was known from reset release
onwards:

```
reset released at 1000000 ns, outputs 000000000000000000010
PASS xcheck_top_tb: every output known for 400 ref_clk cycles from 100 cycles after reset
```

The engine rate is taken from the first content byte of each rate case
run alone, and the required byte rate of a sequence family is its
required sequence rate times its bytes per sequence, up to 4.44. Every
family misses in the engine (2.0 to 3.0 B/cycle against 3.96 to 4.44),
and the predefined length tables miss in the FSE decoder too.

| Case | Required | Engine (B/cycle) | Required (B/cycle) | FSE at 100% | FSE at 56% |
|---|---|---|---|---|---|
| of_codes_8_11_4k | 1.48 | 2.92 | 4.44 | 2.00 | 1.60 |
| of_codes_8_11_16k | 1.48 | 2.98 | 4.44 | 2.00 | 1.58 |
| of_uniform_history_16k | 1.32 | 2.71 | 3.96 | 1.94 | 1.35 |
| of_worst_case_4k | 1.48 | 2.06 | 4.44 | 2.00 | 2.00 |
| lengths_predefined_16k | 1.08 | 1.47 | 3.24 | 0.50 | 0.50 |
| literals_4bit_16k | 4.44 | 2.91 | 4.44 | | |

The full table is in `build/release/rates.txt` of the run.

## Faults found in the flow

`make pnr` cannot build a seed. `flow.mk` is read before `txtop.mk`, so the
prerequisites of its seed rule expand to `/zstd_offload_top.json` and an
empty constraints file, and make reports no rule for `seed1/pnr.log`. The
release passes `SYNTH_BUILD` and `TOP_LPF` on the command line of its
sub-make, which defines them before any makefile is read.

`pnr_summary.py` drops every clock and crossing line that nextpnr pads
into columns, because its patterns allow one space only. On the
out-of-context log of `ctrl_inflight` it read one clock of three and no
crossing of three, and judged the seed as meeting timing. The release
therefore also runs `release_timing.py`, which fails a seed whose summary
read fewer lines than the log holds. The judgement of `pnr_summary.py`
itself is unchanged.

## Checks shown failing

`make release-selftest` passed with every planted input caught:

| Input | Failure line |
|---|---|
| crossing 17 raised to 9.17 ns | `FAIL crossing 17 core_clk -> tx_clk: 9.17 ns against 8.0 ns` |
| delay line without a space before ns | `FAIL unparsed line: ...: 1.30ns` |
| crossing 18 line removed | `FAIL crossing 18 tx_clk -> core_clk: no Max delay line` |
| padded clock line | `seed 1: FAIL, summary read 1 of 2 clock lines` |
| 80% coverage summary | `coverage: FAIL, 80 of 100 rtl lines, 80.0% against 90%` |
| no coverage summary | `coverage: FAIL, no summary at ...` |
| no engine rate log | `FAIL no engine rate log at ...` |
| frame buffer netlist, first RAM written as x18 | `FAIL 57316000: data 00037e9c at 0163` |
| top stand-in with `flash_mosi` unknown | `FAIL xcheck_top_tb: unknown output at a ref_clk edge at 2005000 ns` |

The unchanged frame buffer netlist passed `fb_tb` (20,566 reads) under
Verilator, and also under Icarus in a manual run. The crossing parser was
also run on the out-of-context logs. The output FIFO gave 1.17 ns and
1.25 ns for crossings 17 and 18, and `ctrl_inflight` 1.13 ns and 1.32 ns
for crossings 7 and 9, all within 8.0 ns.

## Not checked

* No seed was placed and routed, so the timing, crossing and pack checks
  have not run on the design, and `RELEASE_CLOCK_NETS` (the clock net names
  of the flat netlist, taken from the netlist) has not been seen in a
  routed report.
* The netlist smoke test was not built. Its Verilator build of the flat
  netlist and a 412 µs `short` scenario at gate level are expected to take
  hours, hence its four-hour limit.
* The crossing check bounds the largest delay of a clock pair, which also
  counts level synchronizers without a bound, so it can fail a pair whose
  bounded crossings are short.
* The Icarus PLL model runs free at the nominal rates and ignores phase,
  so the four-state run says nothing about link alignment.
