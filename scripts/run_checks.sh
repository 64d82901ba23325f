#!/usr/bin/env bash
# runs the CI checks side by side and prints one closing count
set -u
cd "$(dirname "$0")/.."

checks_file=${CHECKS_FILE:-tests/ci_checks.txt}
misses_file=${MISSES_FILE:-tests/known_misses.txt}
jobs=${CHECK_JOBS:-6}
log_dir=${CHECK_LOG_DIR:-build/ci}
export log_dir
mkdir -p "$log_dir"
rm -f "$log_dir"/*.rc "$log_dir"/*.log

[ -s "$checks_file" ] || { echo "run_checks: no checks in $checks_file"; echo "0 passed, 1 failed"; exit 1; }

run_one() {
  local name=$1; shift
  local start=$SECONDS
  ( timeout 1500 bash -c "$*" ) >"$log_dir/$name.log" 2>&1
  local rc=$?
  echo "$rc" >"$log_dir/$name.rc"
  echo "check $name: exit $rc after $((SECONDS - start)) s"
}
export -f run_one

# preparation steps run first, one at a time, because the others share their output
grep -P '^prepare' "$checks_file" | while IFS=$'\t' read -r name command; do run_one "$name" "$command"; done

grep -v '^\s*#' "$checks_file" | grep -v '^\s*$' | grep -vP '^prepare' \
  | xargs -d '\n' -P "$jobs" -I{} bash -c 'line="$1"; run_one ${line%%	*} "${line#*	}"' _ {}

passed=0; failed=0; misses=0
while IFS=$'\t' read -r name command; do
  case "$name" in ''|'#'*) continue ;; esac
  rc=$(cat "$log_dir/$name.rc" 2>/dev/null || echo missing)
  listed=$(awk -F'\t' -v n="$name" '$1 == n {print $2}' "$misses_file" 2>/dev/null)
  if [ "$rc" = 0 ]; then
    if [ -n "$listed" ]; then
      echo "FAIL $name: passed but is listed as a known miss; update tests/known_misses.txt"
      failed=$((failed + 1))
    else
      echo "PASS $name"
      passed=$((passed + 1))
    fi
  elif [ -n "$listed" ] && grep -q '^MISS ' "$log_dir/$name.log" && ! grep -qw 'FAIL' "$log_dir/$name.log"; then
    echo "MISS $name (listed: $listed)"
    tail -n 5 "$log_dir/$name.log" | sed 's/^/    /'
    misses=$((misses + 1))
  elif [ -n "$listed" ]; then
    # a listed check stands as its miss only when it measured and missed
    echo "FAIL $name (exit $rc): listed as a known miss, but its log has a FAIL line or no MISS line"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "FAIL $name (exit $rc)"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done < "$checks_file"

echo "listed misses: $misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
