#!/usr/bin/env python3
"""Picture of the top's strip: the cell area of each unit in tiles, from a placed DEF.

  region_picture.py --def FINAL.def --lef LEF... --output OUT.svg --height UM
                    --class NAME=COLOUR:PATTERN[,PATTERN...] ...

A cell takes the first class whose pattern fits its name (with shell wildcards), and
each tile shows the class that holds most of its cell area, shaded by how full it is.
Macros are drawn grey. Fill and filler cells are left out.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TILE = 20.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--class", dest="classes", action="append", required=True)
    arguments = parser.parse_args()

    classes = []
    for entry in arguments.classes:
        name, rest = entry.split("=", 1)
        colour, patterns = rest.split(":", 1)
        classes.append((name, colour, patterns.split(",")))
    sizes = lef_sizes(arguments.lef)

    text = Path(arguments.def_file).read_text()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not found or not die or "\nCOMPONENTS" not in text:
        sys.exit(f"region_picture: no units, die area or components in {arguments.def_file}")
    dbu = int(found.group(1))
    width_um = int(die.group(3)) / dbu
    columns = int(width_um // TILE) + 1
    rows = int(arguments.height // TILE) + 1
    tiles = {}
    macros = []
    counts = {name: 0 for name, _, _ in classes}
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"region_picture: unparsed component line: {line.strip()}")
        cell, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            sys.exit(f"region_picture: no size for {master}")
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if y >= arguments.height or master.startswith("sg13g2_fill"):
            continue
        if h > 20:
            macros.append((x, y, w, min(h, arguments.height - y)))
            continue
        kind = "other"
        for name, _, patterns in classes:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                kind = name
                counts[name] += 1
                break
        tile = (int(x // TILE), int(y // TILE))
        tiles.setdefault(tile, {}).setdefault(kind, 0.0)
        tiles[tile][kind] += w * h
    if not any(counts.values()):
        sys.exit("region_picture: no cell fits any class")

    scale = arguments.width / width_um
    colours = {name: colour for name, colour, _ in classes}
    colours["other"] = "#999999"
    height_px = arguments.height * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height_px + 24:.0f}">',
           f'<rect width="{arguments.width}" height="{height_px:.1f}" fill="#ffffff" stroke="#000000"/>']
    for (column, row), kinds in sorted(tiles.items()):
        kind = max(kinds, key=kinds.get)
        full = min(1.0, sum(kinds.values()) / (TILE * TILE))
        x = column * TILE * scale
        y = height_px - (row + 1) * TILE * scale
        out.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{TILE * scale:.1f}" height="{TILE * scale:.1f}" '
                   f'fill="{colours[kind]}" fill-opacity="{0.15 + 0.85 * full:.2f}"/>')
    for x, y, w, h in macros:
        out.append(f'<rect x="{x * scale:.1f}" y="{height_px - (y + h) * scale:.1f}" width="{w * scale:.1f}" '
                   f'height="{h * scale:.1f}" fill="#cccccc" stroke="#666666"/>')
    legend_x = 4
    for name, colour, _ in classes:
        out.append(f'<rect x="{legend_x}" y="{height_px + 8:.0f}" width="12" height="12" fill="{colour}"/>')
        out.append(f'<text x="{legend_x + 16}" y="{height_px + 19:.0f}" font-size="12" font-family="sans-serif">'
                   f'{name} ({counts[name]})</text>')
        legend_x += 180
    out.append("</svg>")
    Path(arguments.output).write_text("\n".join(out) + "\n")
    print(f"region_picture: {sum(counts.values())} cells in {len(tiles)} tiles, {arguments.output}")


if __name__ == "__main__":
    main()
