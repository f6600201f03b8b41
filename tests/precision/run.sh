#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PRECISION_BUILD:-$root/build/precision}
intervals=${PRECISION_INTERVALS:-600}
seeds=${PRECISION_SEEDS:-6}
cd "$root"
mkdir -p "$build"

passed=0
failed=0

simulate() {
  local log=$1
  shift
  "$root/tools/simulate.sh" "$build/cache" 1 -F tests/precision/eq_precision.f --top tb_eq_precision "$@" >"$log" 2>&1
}

# the specification's arithmetic must give the model's taps, chips and error power
status=0
simulate "$build/check.log" +mode=check +intervals=100 +seeds=3 +variant=spec || status=$?
if [ "$status" -eq 0 ] && grep -q 'matched the model exactly' "$build/check.log"; then
  echo "pass  check: $(grep 'matched the model exactly' "$build/check.log")"
  passed=$((passed + 1))
else
  echo "FAIL  check: exit $status, log $build/check.log"
  failed=$((failed + 1))
fi

# one more chip bit dropped from the tap correlation must be seen as a difference
status=0
simulate "$build/check_bad.log" +mode=check +intervals=100 +seeds=3 +variant=proposal +proposal_r=5 || status=$?
if [ "$status" -ne 0 ] && grep -q 'differs from the model' "$build/check_bad.log"; then
  echo "pass  check_bad (fails as it must): $(grep -o 'variant .* values' "$build/check_bad.log")"
  passed=$((passed + 1))
else
  echo "FAIL  check_bad: a narrowed correlation matched the model, exit $status, log $build/check_bad.log"
  failed=$((failed + 1))
fi

# sweep of every width, with the proposal held to its margin
variants=unrounded
for bits in 1 2 3 4 5 6 7 8; do variants+=,r_round$bits; done
variants+=,r_trunc2,r_trunc4,r_trunc6,r_end4,r_end8
for bits in 1 2 3 4 5 6 7; do variants+=,z_round$bits; done
variants+=,z_trunc4,z_trunc7,product4,product8,product10
for bits in 2 4 6 8 10; do variants+=,filter$bits; done
variants+=,proposal
status=0
simulate "$build/sweep.log" +mode=sweep +intervals="$intervals" +seeds="$seeds" +variants="$variants" || status=$?
grep -E '^(POINT|SUMMARY)' "$build/sweep.log"
if [ "$status" -eq 0 ] && grep -q '^SUMMARY proposal .* within$' "$build/sweep.log"; then
  echo "pass  sweep: the proposal holds its margin"
  passed=$((passed + 1))
else
  echo "FAIL  sweep: exit $status, log $build/sweep.log"
  failed=$((failed + 1))
fi

# a proposal two bits narrower in the correlation must miss the margin
status=0
simulate "$build/sweep_bad.log" +mode=sweep +intervals="$intervals" +seeds="$seeds" +variants=unrounded,proposal \
  +proposal_r="${PRECISION_BAD_R:-6}" || status=$?
if [ "$status" -ne 0 ] && grep -q '^SUMMARY proposal .* OUTSIDE$' "$build/sweep_bad.log"; then
  echo "pass  sweep_bad (fails as it must): $(grep '^SUMMARY proposal' "$build/sweep_bad.log")"
  passed=$((passed + 1))
else
  echo "FAIL  sweep_bad: a narrower proposal held the margin, exit $status, log $build/sweep_bad.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
