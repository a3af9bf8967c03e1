import argparse
import re

parser = argparse.ArgumentParser(description="Signals of a VCD in the order in which they first turn unknown "
                                             "after a given time, which points at the register where an x starts.")
parser.add_argument("vcd")
parser.add_argument("--after", type=int, default=0, help="time in the VCD's unit")
parser.add_argument("--under", default="", help="only signals whose name starts with this scope")
parser.add_argument("--count", type=int, default=30)
options = parser.parse_args()

names = {}
scope = []
first = {}
unknown = re.compile(r"[xXzZ]")
time = 0

with open(options.vcd) as dump:
    for line in dump:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            name = ".".join(scope + [fields[4]])
            if name.startswith(options.under):
                names.setdefault(fields[3], []).append(name)
        elif line.startswith("$enddefinitions"):
            break

    for line in dump:
        if not line.strip():
            continue
        kind = line[0]
        if kind == "#":
            time = int(line[1:])
            continue
        if kind in "bBrR":
            value, code = line[1:].split()
        elif kind in "01xXzZ":
            value, code = kind, line[1:].strip()
        else:
            continue
        if time < options.after or code not in names or code in first:
            continue
        if unknown.search(value):
            first[code] = (time, value)

ordered = sorted(first.items(), key=lambda item: item[1][0])
for code, (time, value) in ordered[:options.count]:
    print(f"{time:>12}  {names[code][0]}  {value[:16]}")
print(f"{len(ordered)} signals turned unknown after {options.after}")
