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
            modules.append(match.group(0))

# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so each module is written
# again under their names, and each primitive once.
with open(target, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.writelines(primitives.values())
    for flavour in ("R", "L", "SL"):
        for module in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module, count=1))
print(f"{len(primitives)} primitives, {len(modules)} cells in 3 flavours")
