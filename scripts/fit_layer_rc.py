#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed layout's extraction.

Usage: fit_layer_rc.py SIGNAL.tcl CLOCK.tcl LABEL DEF SPEF

Each net's routed length per layer (from the DEF) and via count are set
against its total capacitance and resistance in the SPEF, and the per-micron
values are found by least squares, for signal and clock nets apart. The
results are Tcl files of set_layer_rc and set_wire_rc lines for the estimates
of placement, clock tree and global routing.
"""
import re
import sys

import numpy as np

FITTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4"]
SIGNAL_WIRES = ["Metal2", "Metal3"]
CLOCK_WIRES = ["Metal3", "Metal4"]


def plain(name):
    return name.replace("\\", "")


def def_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = plain(block.split(None, 1)[0])
        lengths = dict.fromkeys(FITTED, 0.0)
        vias = 0
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = re.findall(r"\([^)]*\)|[A-Za-z_]\w*", path_text)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    fields = token[1:-1].split()
                    if last is None:
                        point = (int(fields[0]), int(fields[1]))
                    else:
                        point = (last[0] if fields[0] == "*" else int(fields[0]),
                                 last[1] if fields[1] == "*" else int(fields[1]))
                        if layer in lengths:
                            lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                elif token == "RECT":
                    index += 1
                elif re.match(r"(Top)?Via\d", token, re.IGNORECASE):
                    vias += 1
                index += 1
        nets[name] = ("+ USE CLOCK" in block, lengths, vias)
    return nets


def spef_nets(path):
    names = {}
    capacitance = {}
    resistance = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                current = plain(names.get(key, key))
                capacitance[current] = float(total)
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif current is None and re.match(r"\*\d+ ", line):
                key, name = line.split()
                names[key] = name
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
    return capacitance, resistance


def fit(rows, label):
    data = np.array(rows)
    lengths = data[:, :len(FITTED)]
    vias = data[:, len(FITTED):len(FITTED) + 1]

    # capacitance on the lengths alone, resistance on the lengths and the via count
    cap_fit = np.linalg.lstsq(lengths, data[:, -2], rcond=None)[0]
    res_fit = np.linalg.lstsq(np.hstack([lengths, vias]), data[:, -1], rcond=None)[0]
    if min(cap_fit) <= 0 or min(res_fit) <= 0:
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {cap_fit} {res_fit}")
    cap_error = lengths @ cap_fit - data[:, -2]
    lines = [
        f"# written by scripts/fit_layer_rc.py from {label}; not edited by hand",
        f"# {len(rows)} nets, capacitance residual {np.sqrt(np.mean(cap_error ** 2)) * 1000:.2f} fF rms",
        "# resistance in kohm and capacitance in pF per micron, as the libraries' units",
    ]
    for index, layer in enumerate(FITTED):
        lines.append(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1000:.4e} "
                     f"-capacitance {cap_fit[index]:.4e}")
    return lines, res_fit[-1]


def main():
    signal_output, clock_output, label = sys.argv[1:4]
    rows = {False: [], True: []}
    def_path, spef_path = sys.argv[4:6]
    nets = def_nets(def_path)
    capacitance, resistance = spef_nets(spef_path)
    for name, (clock, lengths, vias) in nets.items():
        if name not in capacitance or sum(lengths.values()) <= 0:
            continue
        rows[clock].append([lengths[layer] for layer in FITTED] + [vias, capacitance[name], resistance[name]])
    if len(rows[False]) < 1000 or len(rows[True]) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows[False])} signal and {len(rows[True])} clock nets found")

    lines, via_resistance = fit(rows[False], f"the signal nets of {label}")
    for layer in VIA_LAYERS:
        lines.append(f"set_layer_rc -via {layer} -resistance {via_resistance / 1000:.4e}")
    lines.append(f"set_wire_rc -signal -layers {{{' '.join(SIGNAL_WIRES)}}}")
    lines.append(f"set_wire_rc -clock -layers {{{' '.join(CLOCK_WIRES)}}}")
    with open(signal_output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # clock wires keep wider spacing on the upper levels of the tree, so they see less
    # coupling than signal wires on the same layer
    lines, _ = fit(rows[True], f"the clock nets of {label}")
    with open(clock_output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
