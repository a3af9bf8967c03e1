#!/usr/bin/env python3
"""Write the [power] block of signoff/ilex_dir.toml: the bump pads as feed points on the M9 straps under them.

The bumps stand 40 um apart on each rail, VDD at (39.2 + 40 i, 20 + 40 j) um and VSS half a pitch away in both
directions, at (19.2 + 40 i, 40 + 40 j) um. flow/ilex_dir/pdn.tcl lays three M9 straps of each rail under each
bump column, centred on the column and 6 um to either side, so each 16 um pad stands on three straps. A pad
feeds each of its straps at its centre row and 6 um above and below it: nine points a pad. Run from the
project's root; it rewrites the block between the [power] header and the end of the VSS list.
"""
import re
import sys
from pathlib import Path

DIE_W, DIE_H = 582.12, 291.06
STRAP_SHIFTS = (-6.0, 0.0, 6.0)
ROW_SHIFTS = (-6.0, 0.0, 6.0)
# The straps stop this far inside the die's edge (the grid's own extent).
STRAP_MARGIN = 1.0


def pads(x0, y0):
    xs = [x0 + 40.0 * i for i in range(20) if x0 + 40.0 * i < DIE_W]
    ys = [y0 + 40.0 * j for j in range(10) if y0 + 40.0 * j + 6.0 < DIE_H - 10.0]
    return xs, ys


def points(x0, y0):
    xs, ys = pads(x0, y0)
    rows = []
    for x in xs:
        row = []
        for dx in STRAP_SHIFTS:
            if not (STRAP_MARGIN < x + dx < DIE_W - STRAP_MARGIN):
                continue
            for y in ys:
                for dy in ROW_SHIFTS:
                    row.append(f'["M9", {x + dx:.1f}, {y + dy:.1f}]')
        rows.append("  " + ", ".join(row) + ",")
    return rows


def block():
    lines = ["[power]", 'mode = "func"', "sources.VDD = ["]
    lines += points(39.2, 20.0)
    lines += ["]", "sources.VSS = ["]
    lines += points(19.2, 40.0)
    lines += ["]"]
    return "\n".join(lines) + "\n"


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/ilex_dir.toml")
    text = path.read_text()
    pattern = re.compile(r"^\[power\]\n.*?^sources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"{path}: no [power] block with a VSS list")
    path.write_text(pattern.sub(lambda _: block(), text, count=1))


if __name__ == "__main__":
    main()
