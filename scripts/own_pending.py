import fnmatch
from pathlib import Path

OWN_PREFIXES = ("flat", "clock", "cells")


def load(path):
    """Rows of the pending list under the keys of the project's own checks, as {key: reason}."""
    rows = {}
    path = Path(path)
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.split("_", 1)[0] in OWN_PREFIXES and "_" in key and ":" not in key:
            rows[key] = reason.strip()
    return rows


def listed(key, rows):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in rows)


class Verdict:
    def __init__(self, name, pending_path):
        self.name = name
        self.pending_path = pending_path
        self.rows = load(pending_path)
        self.used = set()
        self.failures = []
        self.open = []

    def judge(self, key, ok, text):
        if ok:
            return "pass"
        matches = [pattern for pattern in self.rows if fnmatch.fnmatchcase(key, pattern)]
        if matches:
            self.used.update(matches)
            self.open.append(f"{key}: {text}")
            return "open"
        self.failures.append(f"{key}: {text}")
        return "FAIL"

    def broken(self, key, text):
        self.failures.append(f"{key}: {text}")

    def finish(self):
        prefix = self.name.split("-")[0]
        for pattern in sorted(self.rows):
            if pattern.startswith(prefix + ":") and pattern not in self.used:
                print(f"note: pending row {pattern} covers nothing that fails; remove it")
        for line in self.open:
            print(f"open   {line} (listed in {self.pending_path})")
        for line in self.failures:
            print(f"FAIL   {line}")
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} not met and not pending)")
            return 1
        print(f"{self.name}: {'OPEN' if self.open else 'PASS'}")
        return 0
