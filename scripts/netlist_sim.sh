root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
build=${BUILD:-build}
kit=${KIT_DIR:-build/kit}
seed=${SIM_SEED:-1}
time_limit=${SIM_TIME_LIMIT:-600}
passed=0
failed=0

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$check, $level: $passed passed, $failed failed ($SECONDS s)"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

need_file() {
  if [ ! -s "$1" ]; then
    fail "$check: missing $1"
    finish
  fi
}

# level, its netlist and the files that go with it
start_level() {
  check=$1
  level=${2:-}
  case $level in
    partition)
      design=dsb_partition
      defines=()
      ;;
    top)
      design=dsb_top
      defines=(+define+DSB_TOP)
      ;;
    *)
      echo "usage: $0 partition|top"
      exit 2
      ;;
  esac
  work=${SIM_WORK:-$build/netlist_sim}/$check.$level
  mkdir -p "$work"

  for tool in tclsh timeout "$root/tools/simulate_netlist.sh"; do
    if ! command -v "$tool" >/dev/null; then
      fail "$check: missing tool $tool"
      finish
    fi
  done

  netlist=${NETLIST:-}
  if [ -z "$netlist" ]; then
    for stage in final route groute cts stitch; do
      if [ -s "$build/$design/$stage.v" ]; then
        netlist=$build/$design/$stage.v
        break
      fi
    done
  fi
  if [ -z "$netlist" ]; then
    fail "$check: no stitched netlist of $design in $build/$design"
    finish
  fi
  need_file "$netlist"

  # the top holds the partition as a macro, simulated from its own final netlist
  blocks=()
  if [ "$level" = top ]; then
    blocks=("${PARTITION_NETLIST:-$build/dsb_partition/final.v}")
    need_file "${blocks[0]}"
  fi

  models=()
  for model in sg13g2_udp.v sg13g2_stdcell.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_512x32_c2_bm_bist.v; do
    need_file "$kit/verilog/$model"
    models+=(-v "$kit/verilog/$model")
  done
}

# chain lengths, after the cells listed are counted against each header
chain_lengths() {
  local lines
  lines=$(awk -v file="$1" '
    /^#/ || NF == 0 { next }
    /^scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+ [0-9]+$/ {
      close_chain()
      chain = substr($1, 9, length($1) - 9)
      if ("scan_out[" chain "]" != $2) { bad = bad " chain " chain " ends on " $2 }
      length_of[chain] = $3
      cells = 0
      expected = $3 + $4
      next
    }
    chain == "" { bad = bad " text before the first chain"; next }
    { cells++ }
    function close_chain() {
      if (chain != "" && cells != expected) {
        bad = bad " chain " chain " lists " cells " cells against " expected
      }
    }
    END {
      close_chain()
      if (bad != "") { print file ":" bad > "/dev/stderr"; exit 1 }
      for (chain in length_of) { print chain, length_of[chain] }
    }' "$1") || return 1
  sort -n <<<"$lines"
}

# a chain list newer than the netlist belongs to a later stitch
not_newer() {
  if [ "$1" -nt "$2" ]; then
    fail "$check: $1 is newer than $2, which is stale"
    finish
  fi
}

# one run of a testbench, judged by its RESULT line and its PASS and FAIL lines
simulate() {
  local name=$1
  local netlist_file=$2
  shift 2
  local log=$work/$name.log
  local status=0
  timeout "$time_limit" "$root/tools/simulate_netlist.sh" "$work/cache" "$seed" \
    +define+FUNCTIONAL "${defines[@]}" -I tb/gate -I "$work" "${models[@]}" \
    "${blocks[@]}" "$netlist_file" "$@" >"$log" 2>&1 || status=$?
  run_status=$status
  run_log=$log
  if [ "$status" -eq 124 ]; then
    run_note="time-out after $time_limit s"
  elif [ "$status" -eq 127 ]; then
    run_note="the simulator is missing (exit 127)"
  elif ! grep -q '^RESULT ' "$log"; then
    run_note="exit $status with no RESULT line"
  else
    run_note=""
  fi
}

# the testbench's own lines for each item that must be reported
report_items() {
  local item
  for item in "$@"; do
    local line
    line=$(grep -E "^(PASS|FAIL) " "$run_log" | grep -F -- " $item:" | head -1)
    if [ -z "$line" ]; then
      fail "$item: not reported, log $run_log"
    elif [ "${line%% *}" = PASS ]; then
      pass "${line#PASS }"
    else
      fail "${line#FAIL }"
    fi
  done
}

main_run() {
  simulate main "$netlist" "$@"
  if [ -n "$run_note" ]; then
    fail "$check on $netlist: $run_note, log $run_log"
    return
  fi
  local before=$failed
  report_items "${items[@]}"
  if [ "$run_status" -ne 0 ] && [ "$failed" -eq "$before" ]; then
    fail "$check on $netlist: the simulator exited $run_status, log $run_log"
  fi
}

# each case of the level edits a copy of the netlist and must fail exactly on the lines
# that it expects
case_runs() {
  local cases=(tests/cases/$check.$level.*.tcl)
  if [ ! -e "${cases[0]}" ]; then
    fail "$check: no bad case tests/cases/$check.$level.*.tcl"
    return
  fi
  local file
  for file in "${cases[@]}"; do
    local name
    name=$(basename "$file" .tcl)
    local copy=$work/$name.v
    if ! tclsh scripts/netlist_edit.tcl "$netlist" "$copy" "$file" "${chain_file:-}" >"$work/$name.edit.log" 2>&1; then
      fail "case $name: the edit failed, log $work/$name.edit.log"
      continue
    fi
    simulate "$name" "$copy" "$@"
    if [ -n "$run_note" ]; then
      fail "case $name: $run_note, log $run_log"
      continue
    fi
    local expected=0
    local missing=""
    local expect
    while IFS= read -r expect; do
      expected=$((expected + 1))
      grep -q -F -- "$expect" "$run_log" || missing="$missing '$expect'"
    done < <(sed -n 's/^# expect //p' "$file")
    local failures
    failures=$(grep -c -E '^FAIL (chain|output) ' "$run_log")
    if [ "$expected" -eq 0 ]; then
      fail "case $name: no '# expect' line"
    elif [ "$run_status" -ne 0 ] && [ -z "$missing" ] && [ "$failures" -eq "$expected" ]; then
      pass "case $name fails as it must: $(grep -m1 -E '^FAIL (chain|output) ' "$run_log")"
    else
      fail "case $name: a bad netlist was not caught as expected (exit $run_status, $failures failures, missing$missing), log $run_log"
    fi
  done
}
