#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench_cases}
seed=${BENCH_SEED:-1}
cd "$root"
mkdir -p "$build"

passed=0
failed=0

# a case binds a fault into the RTL and passes only if its run of the testbench fails with the report it names
run_case() {
  local file=$1
  local name
  name=$(basename "$file" .sv)
  local run=${name#bench.}
  run=${run%%.*}
  local log=$build/$name.log
  local expect
  expect=$(sed -n 's,^// expect ,,p' "$file")
  local start=$SECONDS
  local status=0
  "$root/tools/simulate.sh" "$build/cache" "$seed" -f tb/bench.f "$file" --top dsb_tb \
    +test="$run" +seed="$seed" +period_ns=7.8125 >"$log" 2>&1 || status=$?
  local named
  named=$(grep -c -F -- "${expect:-BENCH FAIL}" "$log")

  # a case that names an RTL assertion passes on a run that stops on it, whatever the model said
  local assertion
  assertion=$(sed -n 's,^// assertion ,,p' "$file")
  if [ -n "$assertion" ]; then
    named=$(grep -c -F -- ".$assertion" "$log")
    if [ "$status" -ne 0 ] && [ "$named" -gt 0 ]; then
      echo "pass  $name (fails as it must: $named reports of $assertion, model $(grep -c '^BENCH FAIL' "$log" | sed 's/^0$/silent/;s/^[1-9].*/failed too/'), $((SECONDS - start)) s)"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: the fault was not caught (exit $status, $named reports of $assertion), log $log"
      failed=$((failed + 1))
    fi
    return
  fi

  if [ -z "$expect" ]; then
    echo "FAIL  $name: the case names no report"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] && grep -q '^BENCH FAIL' "$log" && [ "$named" -gt 0 ]; then
    echo "pass  $name (fails as it must: $named reports of '$expect', $((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the fault was not caught (exit $status, $named reports of '$expect'), log $log"
    failed=$((failed + 1))
  fi
}

cases=(tests/cases/bench.*.sv)
if [ ! -e "${cases[0]}" ]; then
  echo "FAIL  no testbench case in tests/cases"
  failed=$((failed + 1))
fi
for file in "${cases[@]}"; do
  [ -e "$file" ] && run_case "$file"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
