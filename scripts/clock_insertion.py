#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def insertion(text, clock, kind):
    pin = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not pin:
        return None
    arc = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\)\s*\{{\s*values\(\"([^\"]+)\"", pin.group(1), re.S)
    # the first entry is at a clock slew of zero at the port
    return float(arc.group(1).split(",")[0]) if arc else None


def main(folder):
    rows = []
    for lib in sorted(Path(folder).glob("*/*_*.lib")):
        design, corner = lib.stem.rsplit("_", 1)
        text = lib.read_text()
        for clock in ("clk_core", "clk_fe", "clk_mac"):
            early, late = insertion(text, clock, "min"), insertion(text, clock, "max")
            if early is not None and late is not None:
                rows.append((design, corner, clock, early, late))
    if not rows:
        print(f"clock_insertion: no clock tree arcs in {folder}")
        return 1
    print("level          corner clock     earliest  latest (ns, rising, zero slew at the port)")
    for design, corner, clock, early, late in rows:
        print(f"{design:14s} {corner:6s} {clock:9s} {early:8.3f} {late:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/handoff"))
