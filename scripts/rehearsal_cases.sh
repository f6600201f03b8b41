#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}/rehearsal_cases
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
seed=1
mkdir -p "$build"

passed=0
failed=0
changes=(rehearsal_revision rehearsal_partition rehearsal_top)

# the patched testbench on the release RTL, and on the patched RTL
for tree in release patched; do
  choice=tb
  [ "$tree" = patched ] && choice=both
  if ! bash scripts/rehearsal_tree.sh "$build/$tree" "$choice" > "$build/$tree.tree.log" 2>&1; then
    echo "FAIL  the $tree tree could not be made, log $build/$tree.tree.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
done

simulate() {
  local tree=$1
  local plusargs=$2
  local log=$3
  local status=0
  (cd "$build/$tree" && "$root/tools/simulate.sh" "$build/cache.$tree" "$seed" -f tb/bench.f --top dsb_tb \
    $plusargs +period_ns=7.8125) > "$log" 2>&1 || status=$?
  return "$status"
}

# the change's own run must fail on the release RTL with a report that names it, and no other
for change in "${changes[@]}"; do
  log=$build/release.$change.log
  start=$SECONDS
  status=0
  simulate release "+test=$change +seed=$seed" "$log" || status=$?
  named=$(grep -c "^BENCH FAIL $change:" "$log")
  others=0
  for other in "${changes[@]}"; do
    [ "$other" = "$change" ] && continue
    others=$((others + $(grep -c "^BENCH FAIL $other:" "$log")))
  done
  if [ "$status" -ne 0 ] && [ "$named" -gt 0 ] && [ "$others" -eq 0 ]; then
    echo "pass  $change on the release RTL (fails as it must: $named reports, $((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $change on the release RTL: exit $status, $named reports of $change, $others of another change, log $log"
    failed=$((failed + 1))
  fi
done

# every run of the patched testbench must pass on the patched RTL
runs=$build/patched/tb/runs.txt
listed=0
while IFS=$'\t' read -r plusargs _; do
  [ -z "$plusargs" ] && continue
  listed=$((listed + 1))
  name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$plusargs")
  log=$build/patched.$name.log
  start=$SECONDS
  status=0
  simulate patched "$plusargs" "$log" || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "pass  $name on the patched RTL ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name on the patched RTL: exit $status, $(grep -c '^BENCH FAIL' "$log") BENCH FAIL lines, log $log"
    failed=$((failed + 1))
  fi
done < "$runs"

# each change's run must be listed, or the sign-off bench would leave it out
for change in "${changes[@]}"; do
  if ! grep -q "+test=$change " "$runs"; then
    echo "FAIL  $change is not listed in the patched tb/runs.txt"
    failed=$((failed + 1))
  fi
done
if [ "$listed" -eq 0 ]; then
  echo "FAIL  the patched tb/runs.txt lists no run"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
