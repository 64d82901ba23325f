#!/bin/sh
# usage: huf_stream.sh OUTDIR [STREAM_FILE]
# The Huffman stream with its hand-mapped cells (the SYNTHESIS branch, with cell models) against
# the plain RTL that simulation runs.
set -eu

out=$1
stream=${2:-rtl/engine/huf_stream.sv}
common="rtl/pkg/zstd_pkg.sv rtl/engine/huf_pkg.sv rtl/engine/huf_length_select.sv rtl/engine/huf_pick8.sv"
cells=$(dirname "$0")/cells.v

mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/equiv.log" \
  -p "read_slang --no-synthesis-define $common rtl/engine/huf_stream.sv --top huf_stream" \
  -p "proc; memory; flatten; opt_clean; rename huf_stream gold; design -stash gold" \
  -p "read_slang $common $stream --top huf_stream" \
  -p "read_verilog -overwrite -I $(yosys-config --datdir)/lattice $cells" \
  -p "hierarchy -top huf_stream; proc; memory; flatten -wb; opt_clean; rename huf_stream gate; design -stash gate" \
  -p "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate" \
  -p "equiv_make gold gate equiv; hierarchy -top equiv; async2sync" \
  -p "equiv_simple -seq 2; equiv_induct -seq 2; tee -o $out/status.txt equiv_status -assert"
