#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_tests}
seed=${UNIT_SEED:-1}
cd "$root"
mkdir -p "$build"

declare -A bench_args=(
  [array_latency]="-F tests/unit/array_latency.f --top tb_array_latency"
  [read_side_12]="-F tests/unit/read_side.f --top tb_read_side -GLANES=12"
  [read_side_32]="-F tests/unit/read_side.f --top tb_read_side -GLANES=32"
  [read_side_43]="-F tests/unit/read_side.f --top tb_read_side -GLANES=43"
  [equalizer]="-F tests/unit/equalizer.f --top tb_equalizer"
  [writer_spare_reuse]="-F tests/unit/writer_spare_reuse.f --top tb_writer_spare_reuse"
  [writer_markers]="-F tests/unit/writer_markers.f --top tb_writer_markers"
  [tracker_stalls]="-F tests/unit/tracker_stalls.f --top tb_tracker_stalls"
  [code_table]="-F tests/unit/code_table.f --top tb_code_table"
  [list_cursor]="-F tests/unit/list_cursor.f --top tb_list_cursor"
)
benches="array_latency read_side_12 read_side_32 read_side_43 equalizer writer_spare_reuse writer_markers tracker_stalls code_table list_cursor"

passed=0
failed=0

simulate() {
  local log=$1
  shift
  "$root/tools/simulate.sh" "$build/cache" "$seed" "$@" >"$log" 2>&1
}

# a bench passes on exit 0 with its closing line and no mismatch
run_bench() {
  local name=$1
  local log=$build/$name.log
  local start=$SECONDS
  local status=0
  simulate "$log" ${bench_args[$name]} || status=$?
  local mismatches
  mismatches=$(grep -c '^MISMATCH' "$log")
  if [ "$status" -eq 0 ] && [ "$mismatches" -eq 0 ] && grep -q 'matched the model' "$log"; then
    echo "pass  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, $mismatches mismatches, log $log"
    failed=$((failed + 1))
  fi
}

# a case holds a bad model or a broken design, and passes only if the check that it names fails
run_case() {
  local file=$1
  local name
  name=$(basename "$file" .args)
  local bench=${name%%.*}
  local log=$build/$name.log
  local status=0
  if [ -z "${bench_args[$bench]:-}" ]; then
    echo "FAIL  $name: no bench named $bench"
    failed=$((failed + 1))
    return
  fi
  local expect
  expect=$(sed -n 's/^# expect //p' "$file")
  simulate "$log" ${bench_args[$bench]} $(grep -v '^#' "$file") || status=$?
  local mismatches
  mismatches=$(grep -c '^MISMATCH' "$log")
  local named
  named=$(grep '^MISMATCH' "$log" | grep -c -F -- "${expect:-MISMATCH}")

  # a case that names an RTL assertion passes only if that assertion failed
  local assertion
  assertion=$(sed -n 's/^# assertion //p' "$file")
  if [ -n "$assertion" ]; then
    named=$(grep -c -F -- ".$assertion" "$log")
  fi

  if [ "$status" -ne 0 ] && [ "$named" -gt 0 ]; then
    if [ -n "$assertion" ]; then
      echo "pass  $name (fails as it must: $named reports of $assertion)"
    else
      echo "pass  $name (fails as it must: $mismatches mismatches)"
    fi
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the bad case was not caught (exit $status, $mismatches mismatches), log $log"
    failed=$((failed + 1))
  fi
}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog" ]; then
  echo "FAIL  PDK_ROOT does not hold the IHP SG13G2 SRAM models"
  failed=$((failed + 1))
else
  for name in $benches; do
    run_bench "$name"
  done
  cases=(tests/cases/*.args)
  if [ ! -e "${cases[0]}" ]; then
    echo "FAIL  no bad-model case in tests/cases"
    failed=$((failed + 1))
  fi
  for file in "${cases[@]}"; do
    [ -e "$file" ] && run_case "$file"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
