# Equivalence of two RTL tidy-ups against 4108653

Purpose: `tx_merge` (e1c8488, end-report data line through `pipe_delay`) and `huf_stream`
(dcbd744, the combined advance only in the simulation branch) changed their RTL text after the
place and route and release runs of 4108653. These proofs decide whether those runs still stand
for the design at main.

## Commands

Yosys 0.69, `TMPDIR=/tmp`. Gold is the file of the commit before each change
(`git show e1c8488^:rtl/link/tx_merge.sv`, `git show dcbd744^:rtl/engine/huf_stream.sv`), gate
the changed file. Each side: `read_slang` of the unit with its packages and submodules, then
`proc; memory; flatten; opt_clean`, then `equiv_make gold gate equiv; hierarchy -top equiv;
async2sync; equiv_simple -seq N; equiv_induct -seq N; equiv_status -assert`.

- `tx_merge` with `zstd_pkg`, `tx_crc_pkg`, `sync_bits`, `async_fifo` (and `pipe_delay` on the
  gate side), N = 4, because the renamed three-stage data registers match only through the
  report entry three cycles back.
- `huf_stream` with `zstd_pkg`, `huf_pkg`, `huf_length_select`, `huf_pick8`, once with the
  SYNTHESIS define and the cell models of `syn/equiv/cells.v` (`read_verilog -overwrite`,
  `flatten -wb`), once with `--no-synthesis-define`; N = 2.

## Results

| Unit | Form | Equivalence points | Result |
|---|---|---|---|
| `tx_merge` | synthesis | 38,412 of 38,412 proven | pass |
| `tx_merge`, gate with `STAGES(2)` (bad input) | synthesis | 10 unproven | fails, as it must |
| `huf_stream` | SYNTHESIS branch, mapped cells | 5,221 of 5,221 proven | pass |
| `huf_stream` | simulation branch | 2,543 of 2,543 proven | pass |

An earlier `tx_merge` attempt with N = 2 left the same 10 points of `reports.wr_data` unproven,
because induction from two cycles cannot relate the renamed inner stages; N = 4 proves them.
The first `huf_stream` attempt with the SYNTHESIS define stopped on `LUT4` cells without a SAT
model, mended by reading `syn/equiv/cells.v` as `make huf-equiv` does.

## Decision

Both changes keep the logic of 4108653, so runs/pnr-10.md and runs/release-5.md stand for main.
These proofs are one-off runs, not CI checks; `make huf-equiv` in CI keeps proving the mapped
Huffman adder against the plain RTL.
