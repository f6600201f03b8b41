#!/usr/bin/env python3
# two copies of a small block under a clock too fast for its three inverters, with output
# q1 left without an output delay and a spare flop whose clock pin no tie cell drives; flat
# timing must fail on all three
import sys
from pathlib import Path

BLOCK = """module case_block (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n0;
  wire n1;
  wire n2;
  wire n3;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(n0));
  sg13g2_inv_1 step0 (.A(n0), .Y(n1));
  sg13g2_inv_1 step1 (.A(n1), .Y(n2));
  sg13g2_inv_1 step2 (.A(n2), .Y(n3));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(n3), .RESET_B(rst_n), .Q(q));
  sg13g2_dfrbpq_1 spare_0_flop (.CLK(), .D(), .RESET_B(), .Q());
endmodule
"""

TOP = """module case_top (clk, rst_n, d, q0, q1);
  input clk;
  input rst_n;
  input d;
  output q0;
  output q1;

  case_block u_blk0 (.clk(clk), .rst_n(rst_n), .d(d), .q(q0));
  case_block u_blk1 (.clk(clk), .rst_n(rst_n), .d(d), .q(q1));
endmodule
"""

CONSTRAINTS = """create_clock -name clk -period 0.3 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports {rst_n d}]
set_output_delay 0.0 -clock clk [get_ports q0]
"""

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "flat_timing_bad.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


# a star of 10 ohm from the driver to each load, 2 fF on every node
def net(name, driver, loads):
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {0.002 * len(nodes):.3f}", "*CONN"]
    lines += [f"{kind} {node} {direction}" for kind, node, direction in nodes]
    lines.append("*CAP")
    lines += [f"{number} {node} 0.002" for number, (_, node, _) in enumerate(nodes, start=1)]
    lines.append("*RES")
    lines += [f"{number} {driver[1]} {node} 10" for number, (_, node, _) in enumerate(loads, start=1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def parasitics(design, ports, nets):
    text = HEADER.format(design=design, ports="\n".join(ports))
    return text + "".join("\n" + net(*spec) for spec in nets)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "block.v").write_text(BLOCK)
    (out / "top.v").write_text(TOP)
    (out / "case.sdc").write_text(CONSTRAINTS)

    block = [
        ("clk", ("*P", "clk", "I"), [("*I", "launch:CLK", "I"), ("*I", "capture:CLK", "I")]),
        ("rst_n", ("*P", "rst_n", "I"), [("*I", "launch:RESET_B", "I"), ("*I", "capture:RESET_B", "I")]),
        ("d", ("*P", "d", "I"), [("*I", "launch:D", "I")]),
        ("n0", ("*I", "launch:Q", "O"), [("*I", "step0:A", "I")]),
        ("n1", ("*I", "step0:Y", "O"), [("*I", "step1:A", "I")]),
        ("n2", ("*I", "step1:Y", "O"), [("*I", "step2:A", "I")]),
        ("n3", ("*I", "step2:Y", "O"), [("*I", "capture:D", "I")]),
        ("q", ("*I", "capture:Q", "O"), [("*P", "q", "O")]),
    ]
    (out / "block.spef").write_text(parasitics("case_block", ["clk I", "rst_n I", "d I", "q O"], block))

    top = [
        ("clk", ("*P", "clk", "I"), [("*I", "u_blk0:clk", "I"), ("*I", "u_blk1:clk", "I")]),
        ("rst_n", ("*P", "rst_n", "I"), [("*I", "u_blk0:rst_n", "I"), ("*I", "u_blk1:rst_n", "I")]),
        ("d", ("*P", "d", "I"), [("*I", "u_blk0:d", "I"), ("*I", "u_blk1:d", "I")]),
        ("q0", ("*I", "u_blk0:q", "O"), [("*P", "q0", "O")]),
        ("q1", ("*I", "u_blk1:q", "O"), [("*P", "q1", "O")]),
    ]
    (out / "top.spef").write_text(parasitics("case_top", ["clk I", "rst_n I", "d I", "q0 O", "q1 O"], top))


if __name__ == "__main__":
    main()
