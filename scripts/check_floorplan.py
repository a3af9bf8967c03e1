#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEFS = [
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{FLOW_HOME}/platforms/asap7/lef/{name}.lef"
     for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
NON_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")
CHAIN_MAX = 1500
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 1.0
UTILIZATION_BELOW = 0.3

# TARGETS OF EACH LEVEL
TARGETS = {
    "ilex_bank": {"utilization": 62.0, "max_layer": "M6", "supply_layer": "M6"},
    "ilex_snoop": {"utilization": 64.0, "max_layer": "M6", "supply_layer": "M6"},
    "ilex_dir": {"max_layer": "M7", "supply_layer": "M9", "aspect": 2.0},
}


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, target, passed):
        self.misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {value:>14s}   target {target}")

    def note(self, text):
        print(f"note  {text}")


# FLOW SETTINGS
def read_config(path):
    values = {"ILEX_ROOT": ROOT, "ILEX_BUILD": os.path.join(ROOT, "build"), "FLOW_HOME": FLOW_HOME}
    seeded = set(values)
    if not path:
        return values
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?+:]?=)\s*(.*?)\s*(?:#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if name in seeded:
            continue
        if operator == "?=" and name in values:
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")),
                                  value)
    return values


# LEF AND DEF
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        if not os.path.exists(path):
            continue
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": defaultdict(list), "wire_layers": set(),
              "special_layers": set(), "blockages": []}
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x), int(count_y),
                               float(step_x) / units, float(step_y) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        design["components"][name] = {
            "master": master,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        head = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            design["nets"][net].append((instance, pin))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry):
            design["wire_layers"].add(layer)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for kind, box in re.findall(r"-\s+(PLACEMENT|LAYER)[^;]*?RECT\s+(\([^;]*?\)\s*\([^;]*?\))", section.group(1)):
            numbers = [float(v) / units for v in re.findall(r"-?\d+", box)]
            design["blockages"].append((kind, numbers))
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


# CHECKS
def check_outline(report, design, target):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if "aspect" in target:
        report.figure("outline_um", f"{width:.2f}x{height:.2f}", "landscape", width > height)
        aspect = width / height
        report.figure("outline_aspect", f"{aspect:.4f}", f"{target['aspect']:.1f} within 0.001",
                      abs(aspect - target["aspect"]) <= 0.001)


def check_utilization(report, design, sizes, classes, config, target):
    if "utilization" not in target:
        return
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        if NON_LOGIC.match(component["master"]) or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        area += width * height
    measured = 100.0 * area / core_area
    # The core's width is rounded up to whole steps of 0.432 um (flow/common/floorplan_size.tcl), under 0.4% of
    # a partition's width, so a core sized at the target measures up to 0.3 points below it and never above it.
    low = target["utilization"] - UTILIZATION_BELOW
    report.figure("utilization_pct", f"{measured:.2f}",
                  f"{target['utilization']:.0f}, at most {UTILIZATION_BELOW} points below",
                  low <= measured <= target["utilization"] + 0.005)
    setting = config.get("CORE_UTILIZATION")
    if setting:
        report.figure("setting_CORE_UTILIZATION", setting, f"{target['utilization']:.0f}",
                      float(setting) == target["utilization"])


def core_box(design):
    if not design["rows"]:
        return design["die"]
    x0 = min(r[0] for r in design["rows"])
    y0 = min(r[1] for r in design["rows"])
    x1 = max(r[0] + r[2] * r[4] for r in design["rows"])
    y1 = max(r[1] + max(r[3], 1) * 0.27 for r in design["rows"])
    return (x0, y0, x1, y1)


def macros_of(design, classes):
    return {name: c for name, c in design["components"].items()
            if classes.get(c["master"], "").startswith("BLOCK") and c["at"]}


def check_orientation(report, design, sizes, classes, level):
    macros = macros_of(design, classes)
    report.figure("macros", str(len(macros)), "placed", all(c["at"] for c in macros.values()))
    illegal = sorted(f"{n}:{ORIENT_NAMES.get(c['orient'], c['orient'])}" for n, c in macros.items()
                     if c["orient"] not in LEGAL_ORIENTATIONS)
    report.figure("macros_illegal_orientation", str(len(illegal)), "0 (R0, MY, MX, R180 only)", not illegal)
    for item in illegal[:10]:
        report.note(f"illegal orientation {item}")
    if level == "ilex_dir":
        wrong = sorted(n for n, c in macros.items() if c["master"] == "ilex_bank" and c["orient"] != "N")
        report.figure("banks_not_R0", str(len(wrong)), "0", not wrong)
    if level == "ilex_bank":
        ways = {n: c for n, c in macros.items() if c["master"] == "fakeram_256x64"}
        if not ways:
            report.figure("bank_ways", "0", "8", False)
            return
        centre = (min(box_of(c, sizes)[0] for c in ways.values()) + max(box_of(c, sizes)[2] for c in ways.values())) / 2
        wrong = []
        for name, component in ways.items():
            box = box_of(component, sizes)
            west = (box[0] + box[2]) / 2 < centre
            wanted = "FN" if west else "N"
            if component["orient"] != wanted:
                wrong.append(f"{name}:{ORIENT_NAMES.get(component['orient'])}")
        report.figure("bank_ways", str(len(ways)), "8", len(ways) == 8)
        report.figure("ways_wrong_orientation", str(len(wrong)), "0 (west MY, east R0)", not wrong)
        for item in wrong[:8]:
            report.note(f"way orientation {item}")


def check_keepouts(report, design, sizes, classes, config, stage):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0") or 0)
    report.figure("keepout_x_um", f"{halo_x:.2f}", "at least 1", halo_x >= 1.0)
    report.figure("keepout_y_um", f"{halo_y:.2f}", "at least 1", halo_y >= 1.0)
    macros = macros_of(design, classes)
    zones = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
             for name, c in macros.items() for b in [box_of(c, sizes)]]
    rows_inside = 0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row = (x, y, x + count_x * step_x, y + 0.27)
        rows_inside += sum(1 for _, zone in zones if overlap(row, zone))
    report.figure("rows_in_keepouts", str(rows_inside), "0", rows_inside == 0)
    if stage == "floorplan":
        return
    intruders = []
    for name, component in design["components"].items():
        if name in macros or not component["at"] or component["master"] not in sizes:
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, sizes)
        for macro, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} near {macro}")
                break
    report.figure("cells_in_keepouts", str(len(intruders)), "0", not intruders)
    for item in intruders[:5]:
        report.note(item)


def check_channels(report, design, sizes, classes):
    macros = macros_of(design, classes)
    row = sorted((box_of(c, sizes), n) for n, c in macros.items() if c["master"] in ("ilex_bank", "ilex_snoop"))
    report.figure("partitions_in_row", str(len(row)), "5", len(row) == 5)
    if not row:
        return
    report.figure("snoop_at_east_end", row[-1][1], "u_snoop", design["components"][row[-1][1]]["master"] == "ilex_snoop")
    same_row = len({round(b[1], 2) for b, _ in row}) == 1
    report.figure("partitions_share_one_row", str(same_row), "True", same_row)
    widest = 0.0
    for (left, _), (right, name) in zip(row, row[1:]):
        gap = right[0] - left[2]
        widest = max(widest, gap)
        report.figure(f"channel_west_of_{name}_um", f"{gap:.3f}", f"0 to {CHANNEL_MAX_UM:.0f}",
                      0.0 < gap <= CHANNEL_MAX_UM)
    strip = min(b[1] for b, _ in row) - design["die"][1]
    report.figure("strip_height_um", f"{strip:.2f}", "under the whole row", strip > 0)
    report.figure("row_reaches_north_um", f"{design['die'][3] - max(b[3] for b, _ in row):.2f}", "at most 2.16",
                  design["die"][3] - max(b[3] for b, _ in row) <= 2.16)


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else "inside"


def pin_rule(level, name, design, sizes, classes):
    """The wanted side of a pin, and a span along that side (or None)."""
    if level == "ilex_bank":
        return "south", None
    if level == "ilex_snoop":
        return ("east", None) if name.startswith("snp_") else ("south", None)
    macros = macros_of(design, classes)
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    snoop = [b for n, b in boxes.items() if macros[n]["master"] == "ilex_snoop"]
    banks = sorted(b for n, b in boxes.items() if macros[n]["master"] == "ilex_bank")
    if name.startswith(("m2s_", "s2m_")):
        return "west", None
    if name.startswith(("hreq_", "hrsp_")):
        return "east", (design["die"][1], snoop[0][1] if snoop else design["die"][3])
    if name.startswith("snp_"):
        return "east", (snoop[0][1], snoop[0][3]) if snoop else None
    if name.startswith("apb_"):
        return "north", (banks[0][2], banks[1][0]) if len(banks) > 1 else None
    if name == "clk":
        centre = (design["die"][0] + design["die"][2]) / 2
        return "south", (centre - 2.0, centre + 2.0)
    return "south", None


def check_pins(report, design, sizes, classes, level, target):
    misplaced = defaultdict(list)
    counts = defaultdict(int)
    too_high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        prefix = re.match(r"[a-z0-9]+_(?:req_|rsp_|rwd_|birsp_|bisnp_|ndr_|drs_)?|[a-z0-9]+", name).group(0)
        counts[prefix] += 1
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(target["max_layer"]):
            too_high.append(name)
        if not pin["at"]:
            misplaced[prefix].append(f"{name} unplaced")
            continue
        side, span = pin_rule(level, name, design, sizes, classes)
        found = side_of(pin["at"], design["die"])
        along = pin["at"][1] if side in ("east", "west") else pin["at"][0]
        inside_span = True
        if isinstance(span, tuple):
            inside_span = span[0] - 1e-6 <= along <= span[1] + 1e-6
        elif isinstance(span, list):
            inside_span = any(low <= along <= high for low, high in span)
        if found != side or not inside_span:
            misplaced[prefix].append(f"{name} {found} at {along:.2f}")
    for prefix in sorted(counts):
        wrong = misplaced.get(prefix, [])
        side, _ = pin_rule(level, prefix + "x", design, sizes, classes)
        report.figure(f"pins_{prefix.rstrip('_')}_misplaced", f"{len(wrong)}/{counts[prefix]}", f"0 ({side})", not wrong)
        for item in wrong[:3]:
            report.note(item)
    report.figure("pins_above_top_layer", str(len(too_high)), f"0 (at most {target['max_layer']})", not too_high)


def check_layers(report, design, config, target):
    setting = config.get("MAX_ROUTING_LAYER", "")
    report.figure("setting_MAX_ROUTING_LAYER", setting or "unset", target["max_layer"], setting == target["max_layer"])
    setting = config.get("MIN_ROUTING_LAYER", "")
    report.figure("setting_MIN_ROUTING_LAYER", setting or "unset", "M1 or M2", setting in ("M1", "M2"))
    highest = max(design["wire_layers"], key=layer_index, default="none")
    report.figure("signal_wires_top_layer", highest, f"at most {target['max_layer']}",
                  highest == "none" or layer_index(highest) <= layer_index(target["max_layer"]))
    highest = max(design["special_layers"], key=layer_index, default="none")
    report.figure("supply_wires_top_layer", highest, f"at most {target['supply_layer']}",
                  highest == "none" or layer_index(highest) <= layer_index(target["supply_layer"]))


def check_chains(report, design, sizes, classes):
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    scan_in = sorted(p for p in design["pins"] if p.startswith("scan_in"))
    flops = [n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])]
    if not scan_in:
        report.note("no scan_in port, chains not traced")
        return
    # A chain steps to the scan flop or partition that a net reaches through buffers and inverters alone.
    def next_stop(net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = design["components"].get(instance, {}).get("master", "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    return instance
                if classes.get(master, "").startswith("BLOCK"):
                    return "partition"
            for instance, pin in loads[current]:
                master = design["components"].get(instance, {}).get("master", "")
                if BUFFERS.match(master) and pin == "A" and net_of.get((instance, "Y")):
                    queue.append(net_of[(instance, "Y")])
        return None

    longest, stitched, empty, partition_chains = 0, 0, [], 0
    for port in scan_in:
        net = net_of.get(("PIN", port))
        length, visited, into_partition = 0, set(), False
        while net:
            stop = next_stop(net)
            if stop == "partition":
                into_partition = True
                break
            if stop is None or stop in visited:
                break
            visited.add(stop)
            length += 1
            net = net_of.get((stop, "QN")) or net_of.get((stop, "Q"))
        if into_partition and length == 0:
            partition_chains += 1
            continue
        stitched += length
        longest = max(longest, length)
        if length == 0:
            empty.append(port)
    if partition_chains:
        report.note(f"{partition_chains} scan_in ports feed partitions, whose chains are judged at their own level")
    report.figure("scan_flops_stitched", f"{stitched}/{len(flops)}", "all", stitched == len(flops) and len(flops) > 0)
    report.figure("scan_chain_longest", str(longest), f"at most {CHAIN_MAX}", longest <= CHAIN_MAX)
    report.figure("scan_chains_empty", str(len(empty)), "0", not empty)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--no-chains", action="store_true")
    arguments = parser.parse_args()

    config = read_config(arguments.config or os.path.join(ROOT, "flow", arguments.level, "config.mk"))
    lefs = PLATFORM_LEFS + config.get("ADDITIONAL_LEFS", "").split() + arguments.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    report = Report()
    report.figure("masters_without_lef", str(len(missing)), "0", not missing)
    for name in missing[:5]:
        report.note(f"no LEF size for {name}")
    target = TARGETS[arguments.level]

    check_outline(report, design, target)
    check_orientation(report, design, sizes, classes, arguments.level)
    check_keepouts(report, design, sizes, classes, config, arguments.stage)
    if arguments.level == "ilex_dir":
        check_channels(report, design, sizes, classes)
    check_layers(report, design, config, target)
    if arguments.stage == "floorplan":
        check_utilization(report, design, sizes, classes, config, target)
        report.note("pins, cells in keep-outs and scan chains are judged on a placed design only")
    else:
        report.note("utilization is judged on the floorplan stage only (--stage floorplan)")
        check_pins(report, design, sizes, classes, arguments.level, target)
        if not arguments.no_chains:
            check_chains(report, design, sizes, classes)

    print(f"{'FLOORPLAN PASS' if report.misses == 0 else 'FLOORPLAN FAIL'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
