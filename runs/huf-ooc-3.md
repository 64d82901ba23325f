# Huffman decoder, out of context, run 3

The decoder misses 100 MHz on the committed seed after the mend of the last one-symbol pair's
wrap (design review P2). Seed 1 of `make huf-ooc` gave 97.84 MHz at d3cd4b3 against 102.01 MHz
at 2e7fdc0. With the read position adder mapped by hand (aab455a) seed 1 gives 105.06 MHz, and
seeds 1 to 5 give 103.98 to 107.97 MHz with the mend kept.

## Cause

The worst path of seed 1 at d3cd4b3 is 10.22 ns. It starts at a step RAM output (`DOB`, 5.05 ns
clock to out), passes two LUT4 that form the advance (length, fire, mode, priming, index bits),
then the position adder's carry chain, and ends at `wrapped`. nextpnr names the endpoint after
`one_left` only because Yosys grouped `wrapped` with the `last_decode` and `overrun` flops, whose
data input is named after `last_decode`'s. The netlist shows that flop's data input is
`position_sum[6]` and its one load is the overrun update. The exception of the mend sits behind
the `wrapped` register, off the carry path. The logic of the path is that of 2e7fdc0, where it
was worst at 9.80 ns, and the 0.42 ns came from placement: 3.91 ns of the path is routing, 2.09
ns from the RAM to the first LUT and 1.33 ns from the second LUT to the carry cell.

## Fix

The advance is split into `take_length` and `fixed_advance`, both from registers. Under
`SYNTHESIS` the 6-bit adder is four `CCU2C` cells whose LUT halves compute the advance bit
(`take_length ? length : fixed_advance`) XOR the base bit, with the length on D, the fastest
input, so no LUT lies between the RAM output and the carry chain. Simulation reads the plain
adder. `make huf-equiv` (new, in CI) proves the synthesis branch with cell models equal to the
plain RTL, 2,543 of 2,543 equivalence points, and `make huf-equiv-selftest` sees the proof fail
(6 unproven points) with one carry cell half's `INIT1` changed from `16'h569A` to `16'h569E`.

## Runs

`make huf-ooc` and the `huf-ooc-seedN` targets (`syn/ooc/ooc.sh huf_decoder` at 100 MHz), seeds
side by side. The 2e7fdc0 figures of seeds 2 to 5 are those of the commit message of 6d0f3f8 and
were not run again; d3cd4b3 was run again and gave the figures of that message.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| 2e7fdc0 | 102.01 | 104.04 | 106.87 | 104.68 | 105.02 | 7,630 |
| d3cd4b3 | 97.84 | 105.19 | 101.67 | 101.06 | 104.67 | 7,631 |
| aab455a | 105.06 | 104.48 | 105.82 | 107.97 | 103.98 | 7,615 |

Every run keeps 26 DP16KD and no multipliers. The target still fails on the unit's area budget
(7,615 TRELLIS_COMB against 3,500), as the specification's "Resources" lists. The worst paths
at aab455a no longer pass the position adder:

```
seed 1  9.52 ns  second-code step RAM -> pair / decoded_last -> symbol_last
seed 2  9.57 ns  table fill top_rank carry -> d_top_rank
seed 3  9.45 ns  table fill b_shift -> c_fits
seed 4  9.26 ns  table fill a_fits -> b_rank
seed 5  9.62 ns  reader offset_next -> lit_avail
```

An intermediate form, run once before a tidy-up, gave 105.57, 99.03, 102.88, 101.72 and 105.82
MHz at 7,607, seed 2 failing on the table fill path, so that path sits near 100 MHz on some
placements.

Tests after the change: `huf-lint`, `lint`, `engine-lint` clean; `tb-unit-huf` and
`tb-unit-hdr` 272 of 272 each; `engine-sim` pass, with the 64 short Huffman sections. With the
wrap exception removed for a trial (not committed) `tb-unit-huf` gave 256 passed and 16 failed,
`four_streams_wrapped_pair` among them ("lit_error 1, expected 0"), so the mend is still needed.
Whole-design pack of aab455a: 81,997 of 83,640 TRELLIS_COMB.
