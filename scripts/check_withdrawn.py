#!/usr/bin/env python3
import mmap
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TEXT_KINDS = {".v", ".sv", ".def", ".lef", ".lib", ".spef", ".sdc", ".cdl", ".sp", ".spice", ".csv"}


# GDS record types
HEADER = 0x00
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


def gds_cells(path):
    # the records are walked rather than the layout loaded, because a routed top is large;
    # references count too, so that a cell placed but never defined is found
    defined = set()
    referenced = {}
    structure = None
    position = 0
    with path.open("rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        while True:
            if position + 4 > len(data):
                raise ValueError(f"cut short at byte {position}, before ENDLIB")
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4 or length % 2 or position + length > len(data):
                raise ValueError(f"bad record of {length} bytes at byte {position}")
            if position == 0 and kind != HEADER:
                raise ValueError("not a GDS stream")
            if kind == ENDLIB:
                break
            if kind == STRNAME:
                structure = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
                defined.add(structure)
            elif kind == SNAME:
                name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
                referenced.setdefault(name, structure)
            position += length
    return defined, referenced


def check(path):
    if not path.is_file():
        return f"missing {path}"
    if path.suffix == ".gds":
        try:
            defined, referenced = gds_cells(path)
        except (OSError, ValueError, struct.error) as error:
            return f"unreadable {path}: {error}"
        if not defined:
            return f"no cells in {path}"
        if WITHDRAWN in defined:
            return f"{path} holds cell {WITHDRAWN}"
        if WITHDRAWN in referenced:
            return f"{path}: cell {referenced[WITHDRAWN]} places {WITHDRAWN}"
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
