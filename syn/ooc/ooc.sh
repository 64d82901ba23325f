#!/bin/sh
# usage: ooc.sh TOP OUTDIR FILE...
# environment: MHZ (100), SEED (1), SLANG_ARGS (extra read_slang options, e.g. -GOFFSET_FAST_LOG=8)
set -eu

top=$1
out=$2
shift 2
mhz=${MHZ:-100}
seed=${SEED:-1}

mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" \
  -p "read_slang ${SLANG_ARGS:-} --top $top $*" \
  -p "synth_ecp5 -top $top -json $out/$top.json" \
  -p "tee -o $out/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --out-of-context --placer static \
  --json "$out/$top.json" --freq "$mhz" --seed "$seed" \
  --report "$out/report.json" \
  --log "$out/pnr.log" -q || true

python3 "$(dirname "$0")/fmax.py" "$out/pnr.log" "$out/report.json" "$mhz"
