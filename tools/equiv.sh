#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "equivalence of ${DESIGN:-?}: $*" >&2
  exit 1
}

for name in DESIGN FILE_LIST SDC KIT_DIR OUTPUT_DIR NETLIST WORK SYNTH EQUIV EQUIV_THREADS EQUIV_WALL EQUIV_MEMORY; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
synthesized=${SYNTH_NETLIST:-$OUTPUT_DIR/synth.v}
stages=${STAGES:-$OUTPUT_DIR/synth_stages}
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$synthesized" ] || fail "no synthesized netlist $synthesized"
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
command -v "$SYNTH" >/dev/null || fail "no $SYNTH"
command -v "$EQUIV" >/dev/null || fail "no $EQUIV"

# the checker takes no path through a link and no input in its own folder
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for library in "$(realpath "$KIT_DIR")"/lib/*_slow_*.lib; do
  [ -f "$library" ] && libraries+=("$library")
done
[ ${#libraries[@]} -gt 0 ] || fail "no slow libraries in $KIT_DIR/lib"

# a hardened block is a cell of its own timing view, so that the synthesis stages that
# instantiate it can be read as hints too
boxes=()
for view in ${BLOCK_VIEWS:-}; do
  view=$(realpath -m "$view")
  [ -f "${view}_slow.lib" ] || fail "no timing view ${view}_slow.lib"
  libraries+=("${view}_slow.lib")
  boxes+=("$(basename "$view")")
done

clocks=$(sed -n 's/^ *create_clock .*\[get_ports \([A-Za-z_0-9]*\)\].*/\1/p' "$SDC")
[ -n "$clocks" ] || fail "no clock ports in $SDC"

# reference
arguments=(ref --top "$DESIGN" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for library in "${libraries[@]}"; do
  arguments+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  arguments+=(--blackbox "$box")
done
for port in ${SCAN_OUTPUTS:-}; do
  arguments+=(--remove-port "$port")
done
"$SYNTH" "${arguments[@]}" -f "$FILE_LIST" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  fail "no reference, see $work/ref.log"
}

# the chains end on the scan outputs, which the RTL ties low, so the netlists lose them
# as the reference did
drop_scan_outputs() {
  tclsh /dev/stdin "$DESIGN" "$1" "$2" ${SCAN_OUTPUTS:-} <<'EOF' || fail "cannot copy $1"
set ports [lassign $argv design source target]
set handle [open $source]
set text [read $handle]
close $handle
set header "module\\s+$design\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header $text -> list]} {
  error "no module $design in $source"
}
set names [lmap name [split [string range $text {*}$list] ,] {string trim $name}]
foreach port $ports {
  set names [lsearch -all -inline -not -exact $names $port]
  set pattern "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
    error "no output $port in $source"
  }
}
regexp -indices $header $text -> list
set text [string replace $text {*}$list [join $names ",\n    "]]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
EOF
}

drop_scan_outputs "$synthesized" "$work/in/synth.v"
drop_scan_outputs "$NETLIST" "$work/in/layout.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

list() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# $1 job, $2 golden, $3 candidate, then further lines of the job
write_job() {
  local name=$1
  {
    echo "input_paths: ['$2', '$3']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    echo "liberty_files: $(list "${libraries[@]}")"
    echo "mode: replace"
    echo "clock: $(list $clocks)"
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
      echo "control_rule: off"
    fi
    if [ -n "${SCAN_ENABLE:-}" ]; then
      echo "constants: {$SCAN_ENABLE: 0}"
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "budget_rss_gb: $EQUIV_MEMORY"
    echo "report_json: $name.json"
    echo "log_file: $name.check.log"
    shift 3
    printf '%s\n' "$@"
  } > "$work/$name.yaml"
}

# the budget ends a search that runs on, and the timeout a run that never reaches it
run_job() {
  local name=$1
  local status=0
  (cd "$work" && timeout --kill-after=30 $((EQUIV_WALL + 300)) "$EQUIV" --config "$name.yaml") \
    > "$work/$name.log" 2>&1 || status=$?
  grep -h 'Verdict' "$work/$name.log" | tail -1 || tail -20 "$work/$name.log"
  if [ -f "$work/$name.json" ]; then
    python3 - "$work/$name.json" "$2" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
points = report.get("comparison", {})
candidate = report.get("designs", [{}])[-1].get("compare_points", {})
used = report.get("resources", {})
print(f"{sys.argv[2]}: {report.get('verdict')}, "
      f"{points.get('compare_points_compared')} of {points.get('compare_points_comparable')} points compared, "
      f"{points.get('differences_found')} different, {candidate.get('open')} open, "
      f"{used.get('wall_s', 0):.0f} s, {used.get('peak_rss_mb')} MB")
EOF
  fi
  case $status in
    0) ;;
    1) fail "$2: differs, see $work/$name.log" ;;
    *) fail "$2: not proved, $EQUIV exit $status, see $work/$name.log" ;;
  esac
}

# the RTL against the synthesized netlist, guided by the synthesis stages
# a read past the end of a table is x in the reference and may give any value in the
# netlist, so such an x counts as a don't-care
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
write_job rtl in/ref.v in/synth.v "golden_x: $golden_x" "coarse_cells: true" "hints: ['in/stages']"
run_job rtl "RTL against $(basename "$synthesized")"

# the layout netlist against the synthesized one, since a direct proof from the RTL found
# no relation between the registers of a routed netlist within ten minutes
if ! cmp -s "$synthesized" "$NETLIST"; then
  write_job layout in/synth.v in/layout.v
  run_job layout "$(basename "$synthesized") against $(basename "$NETLIST")"
fi

echo "equivalence of $DESIGN: $(basename "$NETLIST") equals the RTL"
