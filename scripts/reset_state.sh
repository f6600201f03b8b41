#!/usr/bin/env bash
set -u
source "$(dirname "$0")/netlist_sim.sh"
start_level reset_state "${1:-}"

# control outputs of each level and the clock that each is sampled on
if [ "$level" = top ]; then
  outputs=(
    fe0_ready clk_fe
    fe1_ready clk_fe
    fe2_ready clk_fe
    fe3_ready clk_fe
    dm_valid clk_core
    mac_in_ready clk_mac
    mac_out_valid clk_mac
  )
else
  outputs=(
    fe_ready clk_fe
    cfg_req_ready clk_core
    cfg_rsp_valid clk_core
    res_valid clk_core
    chip_arrived[0] clk_core
    chip_arrived[1] clk_core
    chip_arrived[2] clk_core
    chip_arrived[3] clk_core
  )
fi

values=()
clocks=()
names=""
items=()
for ((i = 0; i < ${#outputs[@]}; i += 2)); do
  values=("${outputs[i]}" "${values[@]}")
  clocks=("${outputs[i + 1]}" "${clocks[@]}")
  names+="      $((i / 2)): return \"${outputs[i]}\";"$'\n'
  items+=("output ${outputs[i]}")
done
join() {
  local IFS=,
  echo "$*"
}
cat >"$work/control_outputs.svh" <<END
  localparam int OUTPUTS = ${#items[@]};
  wire [OUTPUTS-1:0] output_value = {$(join "${values[@]}")};
  wire [OUTPUTS-1:0] output_clock = {$(join "${clocks[@]}")};

  function automatic string output_name(int i);
    case (i)
$names      default: return "";
    endcase
  endfunction
END

echo "reset state of $level: $netlist"
main_run tb/gate/reset_state_tb.sv --top reset_state_tb
case_runs tb/gate/reset_state_tb.sv --top reset_state_tb
finish
