import re
import sys

top, source, target = sys.argv[1:4]
ports = set(sys.argv[4:])

text = open(source).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"drop_ports: no module {top} in {source}")
header_end = text.index(";", start.end())
end = text.index("endmodule", header_end)

header = text[start.end():header_end]
names = [name.strip() for name in header.rstrip().rstrip(")").split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
kept = [name for name in names if name not in ports]
new_header = ", ".join(kept) + ")"

# Each dropped output becomes a wire, so that its drivers stay in the netlist.
body = text[header_end:end]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {port} in {top}")

open(target, "w").write(text[:start.end()] + new_header + body + text[end:])
