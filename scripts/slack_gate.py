#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(level, kind, keys):
    wanted = f"{level}:slack:{kind}/func/slow"
    return any(fnmatch.fnmatchcase(wanted, key) or fnmatch.fnmatchcase(f"{level}:slack", key) for key in keys)


def worst(report, which):
    match = re.search(rf"^worst slack {which} (-?[0-9.]+)", report, re.MULTILINE)
    if not match:
        return None
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT, the flow's timing report of that level")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true", help="judge hold too (after the clock tree)")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failures = 0
    for item in args.reports:
        level, _, report_path = item.partition("=")
        path = Path(report_path)
        if not path.exists():
            print(f"FAIL {level}: no timing report at {path}")
            failures += 1
            continue
        report = path.read_text()
        kinds = [("setup", "max")] + ([("hold", "min")] if args.hold else [])
        for kind, which in kinds:
            slack = worst(report, which)
            if slack is None:
                print(f"FAIL {level}: no 'worst slack {which}' line in {path}")
                failures += 1
            elif slack >= 0:
                print(f"pass {level}: {kind} slack {slack} ps")
            elif listed(level, kind, keys):
                print(f"open {level}: {kind} slack {slack} ps, listed in {args.pending}")
            else:
                print(f"FAIL {level}: {kind} slack {slack} ps, not listed in {args.pending}")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
