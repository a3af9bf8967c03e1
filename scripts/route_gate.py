#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    if not path.exists():
        return []
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Router violations left in each level's detailed route report.")
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT, the router's violation report of that level")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failures = 0
    for item in args.reports:
        level, _, report_path = item.partition("=")
        path = Path(report_path)
        if not report_path or not path.exists():
            print(f"FAIL {level}: no violation report at {path}")
            failures += 1
            continue
        text = path.read_text()
        markers = len(re.findall(r"^violation type:", text, re.MULTILINE))
        if text.strip() and markers == 0:
            print(f"FAIL {level}: {path} holds text but no 'violation type:' line")
            failures += 1
        elif markers == 0:
            print(f"pass {level}: no router violations")
        elif any(fnmatch.fnmatchcase(f"{level}:routing", key) for key in keys):
            print(f"open {level}: {markers} router violations, listed in {args.pending}")
        else:
            print(f"FAIL {level}: {markers} router violations, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
