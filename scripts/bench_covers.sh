#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench_covers}
seed=${BENCH_SEED:-1}
cd "$root"
mkdir -p "$build"

passed=0
failed=0

# binds a cover into the RTL for one run of the testbench and counts its COVER lines
run_cover() {
  local file=$1
  local run=$2
  local log=$3
  local name
  name=$(basename "$file" .sv)
  name=${name#*.}
  local status=0
  "$root/tools/simulate.sh" "$build/cache" "$seed" -f tb/bench.f "$file" --top dsb_tb \
    +test="$run" +seed="$seed" +period_ns=7.8125 >"$log" 2>&1 || status=$?
  hits=$(grep -c "^COVER $name " "$log")
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    hits=-1
  fi
}

# a cover passes when its run passes and reaches it at least once
for file in tests/cover/*.sv; do
  [ -e "$file" ] || continue
  name=$(basename "$file" .sv)
  start=$SECONDS
  run_cover "$file" "${name%%.*}" "$build/$name.log"
  if [ "$hits" -gt 0 ]; then
    echo "pass  $name ($hits cycles reached, $((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif [ "$hits" -eq 0 ]; then
    echo "FAIL  $name: not reached, log $build/$name.log"
    failed=$((failed + 1))
  else
    echo "FAIL  $name: the run did not pass, log $build/$name.log"
    failed=$((failed + 1))
  fi
done

# a case puts a cover on a run that must not reach it, and passes only if the check reports it unreached
for file in tests/cases/cover.*.cover; do
  [ -e "$file" ] || continue
  case_name=$(basename "$file" .cover)
  run=${case_name#cover.}
  run=${run%%.*}
  cover=$(grep -v '^#' "$file" | head -1)
  if [ ! -e "$cover" ]; then
    echo "FAIL  $case_name: no cover $cover"
    failed=$((failed + 1))
    continue
  fi
  run_cover "$cover" "$run" "$build/$case_name.log"
  if [ "$hits" -eq 0 ]; then
    echo "pass  $case_name (fails as it must: not reached)"
    passed=$((passed + 1))
  else
    echo "FAIL  $case_name: expected an unreached cover, got $hits, log $build/$case_name.log"
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL  no cover in tests/cover"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
