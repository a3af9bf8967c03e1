#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from own_pending import Verdict

HOLD_AREA_PCT = 7.0
SLVT_CELLS_PCT = 32.0

# The flow's hold repair names every buffer that it inserts hold<N>, in the setup repair after the tree too.
HOLD_BUFFER = re.compile(r"(^|/)hold[0-9]+$")
# Stages from which the database has been through hold repair.
REPAIRED_STAGES = ("4_cts", "5_", "6_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", type=Path, help="folder of the level cell lists")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    verdict = Verdict("cell-check", args.pending)

    print("level       database                      cells  SLVT (%)  hold buffers  hold area (%)")
    for level in ("ilex_bank", "ilex_snoop", "ilex_dir"):
        source = args.flat / f"{level}.source"
        cells_path = args.flat / f"{level}.cells"
        if not source.exists() or not cells_path.exists():
            verdict.broken(f"cells_slvt/{level}", f"no cell list of {level} in {args.flat}")
            continue
        database = source.read_text().split("\n")[0].split(" ", 1)[1]

        # Logic cells only: macros, partitions, taps, end caps and fillers are left out.
        cells = 0
        slvt = 0
        area = 0.0
        hold_count = 0
        hold_area = 0.0
        for number, line in enumerate(cells_path.read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 4:
                verdict.broken(f"cells_slvt/{level}", f"{cells_path}:{number} unread: {line}")
                break
            name, master, size, kind = words
            if kind != "CORE" or not master.endswith(("_L", "_R", "_SL", "_SRAM")):
                continue
            cells += 1
            area += float(size)
            if master.endswith("_SL"):
                slvt += 1
            if HOLD_BUFFER.search(name):
                hold_count += 1
                hold_area += float(size)
        if not cells:
            verdict.broken(f"cells_slvt/{level}", f"no logic cells in {cells_path}")
            continue

        slvt_pct = 100 * slvt / cells
        hold_pct = 100 * hold_area / area
        slvt_state = verdict.judge(f"cells_slvt/{level}", slvt_pct <= SLVT_CELLS_PCT,
                                   f"{slvt_pct:.1f}% of {cells} cells are SLVT, limit {SLVT_CELLS_PCT}")
        stage = Path(database).stem
        if stage.startswith(REPAIRED_STAGES):
            hold_state = verdict.judge(f"cells_hold_buffers/{level}", hold_pct < HOLD_AREA_PCT,
                                       f"{hold_pct:.2f}% of cell area, limit {HOLD_AREA_PCT}")
        else:
            hold_state = verdict.judge(f"cells_hold_buffers/{level}", False,
                                       f"not judged: {stage} has not been through hold repair")
        print(f"{level:10}  {'/'.join(Path(database).parts[-2:])[-28:]:28} {cells:6}  {slvt_pct:5.1f} {slvt_state:5}"
              f"  {hold_count:6}  {hold_pct:8.2f} {hold_state}")
        print(f"{'':10}  cell area {area:.1f} um2, hold buffers {hold_area:.1f} um2")

    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
