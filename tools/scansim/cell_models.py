import pathlib
import re
import sys

target = sys.argv[1]
block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)

primitives = {}
modules = []
for source in sys.argv[2:]:
    text = pathlib.Path(source).read_text()
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        elif name.endswith("_ASAP7_75t_R"):
            modules.append((name, match.group(0)))

# Without specify blocks every cell switches in zero time, and a flop behind a deeper clock buffer would take
# its neighbour's new value in the same shift. Each flop's output is therefore delayed by 20 ps.
delayed = 0
with open(target, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.writelines(primitives.values())
    for name, module in modules:
        if re.match(r"(SDF|DFF)", name):
            module, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #0.02 (\2,", module, flags=re.M)
            delayed += count
        # The kit has models of its RVT cells only. The LVT and SLVT cells behave alike.
        for flavour in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module, count=1))
print(f"{len(primitives)} primitives, {len(modules)} cells in 3 flavours, {delayed} flop outputs delayed")
