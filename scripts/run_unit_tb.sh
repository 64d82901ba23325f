#!/usr/bin/env bash
# runs one unit testbench binary over every vector folder, with a few seeds each
set -u
name=$1; binary=$2; root=$3; shift 3
seeds=${SEEDS:-"1 2"}
[ -x "$binary" ] || { echo "$name: no testbench binary $binary"; exit 1; }
folders=$(find "$root" -mindepth 1 -maxdepth 1 -type d | sort)
[ -n "$folders" ] || { echo "$name: no vector folders under $root"; exit 1; }
passed=0; failed=0
for folder in $folders; do
  for seed in $seeds; do
    if timeout 300 "$binary" +vectors="$folder" +seed="$seed" "$@" > "$folder.$name.seed$seed.log" 2>&1 \
       && grep -q "^PASS " "$folder.$name.seed$seed.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$name: FAIL $(basename "$folder") seed $seed"
      grep -m 5 "FAIL\|Error\|fatal" "$folder.$name.seed$seed.log" | sed 's/^/    /'
      [ -n "${FAIL_FAST:-}" ] && { echo "$name: stopped at the first failure"; exit 1; }
    fi
  done
done
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
