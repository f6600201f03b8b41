#!/usr/bin/env python3
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TEXT_KINDS = {".v", ".sv", ".def", ".lef", ".lib", ".spef", ".sdc", ".cdl", ".sp", ".spice"}


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def check(path):
    if not path.is_file():
        return f"missing {path}"
    if path.suffix == ".gds":
        try:
            names = gds_cells(path)
        except Exception as error:  # an unreadable GDS is a failure, never a pass
            return f"unreadable {path}: {error}"
        if not names:
            return f"no cells in {path}"
        if WITHDRAWN in names:
            return f"{path} holds cell {WITHDRAWN}"
        return None
    if path.suffix not in TEXT_KINDS:
        return f"unknown kind of file {path}"
    text = path.read_text(errors="replace")
    if not text.strip():
        return f"empty {path}"
    for number, line in enumerate(text.splitlines(), 1):
        if WITHDRAWN in line:
            return f"{path}:{number} names {WITHDRAWN}"
    return None


def main(arguments):
    if not arguments:
        print("check_withdrawn: no files given")
        return 2
    failures = 0
    for name in arguments:
        problem = check(Path(name))
        if problem:
            failures += 1
            print(f"FAIL {problem}")
        else:
            print(f"ok   {name}")
    print(f"{len(arguments) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
