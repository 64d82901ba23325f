# FSE decoder area and clock, one sequence per cycle

The pair loop is gone from the decoder. Its five forms and their best figure (58.01 MHz for
the bare hand-mapped loop) stay in the earlier out-of-context records, and the pair rate
target stays a known miss. The pair path was removed rather than kept behind a parameter,
because a disabled path would still have carried the banked offset candidates (128 of the
419 DPR16X4 of the earlier RTL), and the one-sequence loop was rebuilt around other tables
and another window. Lane 1 of the sequence stream is tied to zero and the ports are
unchanged.

## Design

A sequence is read in steps. The first step takes the offset extra bits. When the match
length or literal length code has extra bits, each takes a step of its own. The last step
takes the state bits of the three tables. When both length states are quiet, which means
that they read no state bits and their codes have no extra bits (RLE length tables, and the
lengths of every minimum-match block in the rate cases), the first step also takes the
offset state bits and the sequence takes one cycle. Those bits end at the offset span
(extra bits plus state bits), which is stored in the table, so the loop is a registered end,
a 27-way bit select, the OR with the baseline and a distributed-RAM read.

Tables of accuracy log 6 or less (predefined tables, RLE tables and small compressed tables)
are read from distributed RAM in the same cycle. Every table is also kept in block RAM rows,
which give the codes for the output values and the entries of larger tables one cycle after
the state is known. A row cannot be read and used in the same cycle, because a DP16KD read
takes 5.05 ns from clock to data out in the timing model (a 1024 x 18 test memory routed
alone).

| Path | Cycles per sequence |
|---|---|
| Both length states quiet, all tables of log 6 or less | 1 |
| Otherwise, all tables of log 6 or less | 2, plus 1 for each length code with extra bits |
| Any table above log 6, lengths quiet | 2 |
| Any table above log 6, otherwise | 3, plus 1 for each length code with extra bits |

The last sequence of a block reads no state bits. At most 32 bits are taken in a cycle, so
one 32-bit word can arrive and one leave. The 26-bit window is cut again every cycle from
the three held words by an 8-way select on the byte part and an 8-way select on the bit
part of the pointer sum.

## Command

```
make fse-ooc
# MHZ=100 SEED=1 syn/ooc/ooc.sh fse_decoder build/fse2/ooc <files>
# seeds 2 and 3 by hand with SEED=2 and SEED=3 into their own folders
```

## Runs

Each row is seed 1 with the 100 MHz constraint. Only the rows with a commit were committed.
The others were copies in the build folder.

| Run | Change | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | Fmax |
|---|---|---|---|---|---|---|
| before | pairs disabled, earlier RTL (fse-ooc-6) | 11,283 | 1,029 | 291 | 4 | 47.20 MHz |
| A | one cycle for every sequence, small tables in distributed RAM | 8,763 | 660 | 142 | 5 | 46.65 MHz |
| B | length extra bits in steps of their own | 6,046 | 665 | 118 | 5 | 46.80 MHz |
| C | quiet-length shortcut, two steps otherwise | 4,588 | 635 | 118 | 5 | 56.77 MHz |
| D | window cut from the words held, without the word arriving | 3,829 | 649 | 126 | 5 | 72.74 MHz |
| E | 8-by-8 window select (commit 29aa521) | 3,487 | 649 | 126 | 5 | 76.08 MHz |
| F | two-step field and table selects, step advance and marker registered (commit 2feae83) | 3,353 | 660 | 126 | 5 | 84.88 MHz |
| F | the same RTL with two signals renamed (commit 785c738) | 3,356 | 660 | 126 | 5 | 83.62 MHz |

Run F on seeds 2 and 3 gave 87.38 MHz and 89.87 MHz with the same cell counts. After the
rename, which changes only net names, seeds 1 to 3 gave 83.62, 87.36 and 86.10 MHz, so the
placement spread is about 6 MHz. A variant of
run F that takes the offset step width from the entry instead of from a register loaded by
the table read gave 80.26 MHz and 86.33 MHz on seeds 1 and 2 and was dropped. Run E gave
76.05 MHz and 75.22 MHz on seeds 2 and 3. The five DP16KD are the table rows: two each for
the literal length and match length tables (1024 x 30 bits) and one for the offset table.
The synthesis log shows every other memory (fast tables, word queue, output queue) mapped to
TRELLIS_DPR16X4.

Critical path of run F after the rename, seed 1 (11.96 ns):

```
clk-to-q  0.46  window_TRELLIS_FF_Q_14
routing   1.51  g_table[0].table_kind.fast_state_LUT4_Z_D_LUT4_Z_C_PFUMX_Z_C
...                                              state-bit select and OR, 4 LUT steps
routing   1.22  g_table[0].table_kind.g_group[4].both_sets.0.2$DPRAM_COMB2
routing   0.99  g_table[0].table_kind.g_group[4].both_sets.0.2_DO_2_LUT4_C
...                                              group select and the entry register input
routing   0.12  entry_base_TRELLIS_FF_Q_19
setup     0.00  entry_base_TRELLIS_FF_Q_19
```

Routing takes 9.6 ns of the 11.96 ns. On seed 2 the worst path is the window update
(pointer sum, byte and bit select), which is about as long.

## Cause and fix

Run A kept one cycle for every sequence. Its loop held the sum of the length and offset
widths read from three tables, a 75-way select and the next table read, and it reached the
same 47 MHz as the earlier RTL. The bit position of the match length and offset state fields
depends on widths that come from two tables in the same cycle, so an adder must lie between
the table read and the bit select. Run B moved the length extra bits into steps of their
own, which cut the area but not the loop.

Run C takes the one-cycle path only when the lengths are quiet, because the end of the
offset state bits then comes straight from the table. Every other sequence forms its field
ends from registered widths in its first step and reads its state bits in a second step.

The window cost most of the remaining area and time. A 96-bit shift by the pointer sum
mapped to about 900 LUT4 and six LUT levels, and a bit reservoir was no smaller. Run D cuts
the window from the words already held, so the fetch handshake left the path, and run E
writes the select as two packed 8-way selects, which Yosys maps to PFU multiplexers instead
of a 2:1 shifter ladder. Run F does the same for the three state-bit fields and for the fast
table groups (eight states of both sets in one DPR16X4 group, addressed by the set and the
low state bits), keeps the bits of the next step in a register, finds the stream marker a
cycle early and reads the initial states in field order.

## Sequence rate of the one-sequence form

Unit testbench, 4 KB rate cases, `+stall=0 +grant=100`, seed 1, run F RTL. Cycles count from
the first sequence out to the last.

| Case | Sequences | Cycles | Sequences per cycle | Path |
|---|---|---|---|---|
| of_codes_8_11_4k | 1,280 | 1,280 | 1.00 | quiet lengths |
| of_codes_4_7_4k | 1,360 | 1,360 | 1.00 | quiet lengths |
| of_eight_codes_4k | 1,360 | 1,360 | 1.00 | quiet lengths |
| of_predefined_4k | 1,344 | 1,344 | 1.00 | quiet lengths |
| of_fifteen_codes_4k | 1,360 | 2,719 | 0.50 | offset table log 8 |
| of_uniform_history_4k | 1,360 | 2,719 | 0.50 | offset table log 8 |
| of_worst_case_4k | 1,360 | 2,719 | 0.50 | offset table log 8 |
| lengths_predefined_4k | 1,360 | 2,718 | 0.50 | predefined lengths, two steps |
| literals_4bit_4k | 0 | | | no sequences |

With `OFFSET_FAST_LOG=8` the three log-8 offset cases ran at 1.00 (1,360 cycles each, same
testbench), but the unit grew to 5,245 TRELLIS_COMB with 278 DPR16X4 at 77.85 MHz (seed 1),
so the default stays at 6.

## Failed and unchecked

- Clock: 83.62 to 87.36 MHz over three seeds against the 100 MHz out-of-context target.
  `make fse-ooc` fails on it.
- Rate: one sequence per cycle is reached only for quiet lengths with tables of log 6 or
  less. Predefined length tables take two cycles per sequence, as before, and so do blocks
  with any table above log 6. A 16 KB block of 5,456 such sequences needs 10,912 cycles
  (145 us at 75 MHz) against the 120 us whole-block budget. The pair rate target of 1.48
  sequences per cycle is missed on every family.
- The rates were measured only in the unit testbench. No full-device run was made.
- Runs A to D and the dropped variant were not committed.
