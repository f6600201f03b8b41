#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
LIMIT_PCT = 3.0
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def rail_drop(path):
    # a rail near the supply drops below it, a ground rail rises above 0 V
    lowest = None
    highest = None
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_COLUMNS:
            raise Unreadable(f"{path}: columns {header}")
        for number, row in enumerate(rows, start=2):
            try:
                volts = float(row[5])
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: {row}")
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
    if lowest is None:
        raise Unreadable(f"{path}: no pins")
    if highest > SUPPLY_V / 2:
        return 1000.0 * (SUPPLY_V - lowest)
    return 1000.0 * highest


def level_drops(folder, root):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    try:
        check = report["checks"]["ir"]
        items = check["items"]
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{report_path}: no ir check, {error.__class__.__name__} {error}")
    if "ir" in report.get("not_run", []) or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report_path}: the ir check did not run ({check.get('status')})")

    # a run on an older layout is refused
    for name, recorded in report.get("inputs", {}).items():
        if name.endswith(".def"):
            layout = root / name
            if not layout.is_file() or digest(layout) != recorded:
                raise Unreadable(f"{report_path}: {name} has changed since the run")

    rails = [match.group(1) for item in items if (match := re.match(r"drop/(\S+)$", str(item.get("name"))))]
    if not rails:
        raise Unreadable(f"{report_path}: no rail in the ir check")
    drops = {rail: rail_drop(folder / "ir" / f"{rail}.voltage.csv") for rail in sorted(rails)}
    return report.get("name", folder.name), drops


def main():
    parser = argparse.ArgumentParser(description="Adds each rail's worst static drop of the partition and the top.")
    parser.add_argument("partition", type=Path, help="sign-off folder of the partition")
    parser.add_argument("top", type=Path, help="sign-off folder of the top")
    parser.add_argument("--root", type=Path, default=Path("."), help="the folder the sign-off paths start from")
    arguments = parser.parse_args()

    levels = []
    for folder in (arguments.partition, arguments.top):
        try:
            levels.append(level_drops(folder, arguments.root))
        except (Unreadable, OSError) as error:
            print(f"FAIL  {error}")
            return 1

    if levels[0][0] == levels[1][0]:
        print(f"FAIL  both folders hold runs of {levels[0][0]}")
        return 1

    limit_mv = 10.0 * LIMIT_PCT * SUPPLY_V
    print(f"partition {levels[0][0]} from {arguments.partition}, top {levels[1][0]} from {arguments.top}")
    print(f"{'rail':<6} {'partition mV':>13} {'top mV':>9} {'sum mV':>9} {'sum %':>7} {'limit mV':>9}")
    rails = sorted(set(levels[0][1]) | set(levels[1][1]))
    faults = 0
    for rail in rails:
        missing = [name for name, drops in levels if rail not in drops]
        if missing:
            print(f"FAIL  {rail}: no drop at {', '.join(missing)}")
            faults += 1
            continue
        partition_mv = levels[0][1][rail]
        top_mv = levels[1][1][rail]
        total = partition_mv + top_mv
        verdict = "pass" if total <= limit_mv else "FAIL"
        faults += verdict == "FAIL"
        print(f"{rail:<6} {partition_mv:13.3f} {top_mv:9.3f} {total:9.3f} {total / SUPPLY_V / 10:7.3f} "
              f"{limit_mv:9.1f}  {verdict}")

    if faults:
        print(f"static drop of both levels: FAIL on {faults} of {len(rails)} rails")
        return 1
    print("static drop of both levels: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
