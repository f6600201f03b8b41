#!/usr/bin/env bash
set -u
source "$(dirname "$0")/netlist_sim.sh"
start_level scan_shift "${1:-}"

# expected lengths, chain 4N+k of the top being chain k of u_partN
chain_file=${SCAN_CHAINS:-$build/$design/scan_chains.txt}
need_file "$chain_file"
not_newer "$chain_file" "$netlist"
if ! chain_lengths "$chain_file" >"$work/own_lengths.txt"; then
  fail "scan_shift: $chain_file does not parse"
  finish
fi
if [ "$level" = top ]; then
  partition_chains=${PARTITION_SCAN_CHAINS:-$build/dsb_partition/scan_chains.txt}
  need_file "$partition_chains"
  not_newer "$partition_chains" "${blocks[0]}"
  if ! chain_lengths "$partition_chains" >"$work/partition_lengths.txt"; then
    fail "scan_shift: $partition_chains does not parse"
    finish
  fi
  awk 'NR == FNR { own[$1] = $2; next }
       { for (n = 0; n < 4; n++) { chain = 4 * n + $1; if (!(chain in own)) { own[chain] = $2 } } }
       END { for (chain in own) { print chain, own[chain] } }' \
    "$work/own_lengths.txt" "$work/partition_lengths.txt" | sort -n >"$work/lengths.txt"
  chains=20
else
  cp "$work/own_lengths.txt" "$work/lengths.txt"
  chains=4
fi
if [ "$(awk '{print $1}' "$work/lengths.txt" | tr '\n' ' ')" != "$(seq -s ' ' 0 $((chains - 1))) " ]; then
  fail "scan_shift: the chain lists give lengths for chains $(awk '{print $1}' "$work/lengths.txt" | tr '\n' ' ')against 0 to $((chains - 1))"
  finish
fi

echo "scan shift of $level: $netlist, lengths from $chain_file"
items=()
for ((chain = 0; chain < chains; chain++)); do
  items+=("chain $chain")
done
main_run tb/gate/scan_shift_tb.sv --top scan_shift_tb "+lengths=$work/lengths.txt"
case_runs tb/gate/scan_shift_tb.sv --top scan_shift_tb "+lengths=$work/lengths.txt"
finish
