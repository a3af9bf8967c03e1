import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


def bit(name, index):
    return f"{name}[{index}]"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Netlist:
    def __init__(self, path, pin_path):
        self.pins = defaultdict(dict)
        for line in open(pin_path):
            master, pin, direction, kind = line.split()
            self.pins[master][pin] = (direction, kind)
        self.bus_pins = defaultdict(dict)
        for master, pins in self.pins.items():
            for pin in pins:
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    self.bus_pins[master].setdefault(match.group(1), []).append(int(match.group(2)))
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parse(open(path).read())

    def parse(self, text):
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def statement():
            nonlocal position
            while tokens[position] != ";":
                position += 1
            position += 1

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression()
                    token = take()
                    if token == "}":
                        return bits
            constant = CONSTANT.fullmatch(token)
            if constant:
                width, base, digits = constant.groups()
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
                return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]
            name = plain(token)
            if tokens[position] == "[":
                take()
                high = int(take())
                if tokens[position] == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [bit(name, i) for i in range(high, low + step, step)]
                take()
                return [bit(name, high)]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [bit(name, i) for i in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                self.name = plain(take())
                statement()
            elif token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                names = [plain(take())]
                while tokens[position] == ",":
                    take()
                    names.append(plain(take()))
                take()
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
            elif token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                self.aliases += list(zip(left, right))
            elif token == "endmodule":
                break
            else:
                master = token
                name = plain(take())
                take()
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        take()
                        continue
                    take()
                    pin = take()
                    take()
                    bits = [] if tokens[position] == ")" else expression()
                    take()
                    indices = self.bus_pins[master].get(pin)
                    if indices:
                        indices = sorted(indices, reverse=True)
                        if len(bits) != len(indices):
                            raise SystemExit(f"{name}: pin {pin} has {len(indices)} bits, {len(bits)} connected")
                        for index, net in zip(indices, bits):
                            connections[bit(pin, index)] = net
                    elif bits:
                        connections[pin] = bits[0]
                take()
                take()
                self.instances[name] = (master, connections)
        self.connect()

    def connect(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.aliases:
            a, b = root(left), root(right)
            if a != b:
                if b.startswith("1'b") or self.is_port(b):
                    a, b = b, a
                parent[b] = a
        self.root = root
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, span) in self.ports.items():
            for net in self.port_bits(name):
                if direction == "input":
                    self.driver[root(net)] = ("port", net)
                else:
                    self.loads[root(net)].append(("port", net))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                net = root(net)
                direction = self.pins[master].get(pin, ("INPUT", ""))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports

    def port_bits(self, name):
        span = self.ports[name][1]
        if not span:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [bit(name, i) for i in range(high, low + step, step)]

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.root(net)


# CELL CLASSES
def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def passes(master):
    if re.match(r"(BUF|HB)", master):
        return "A", "Y", 0
    if re.match(r"(INV|CKINV)", master):
        return "A", "Y", 1
    return None


def port_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


# LEVEL TRACE
class Level:
    def __init__(self, netlist, partitions):
        self.netlist = netlist
        self.partitions = partitions
        self.errors = []
        self.clock_memo = {}

    def successors(self, net, invert, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        netlist = self.netlist
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, invert))
                continue
            master = netlist.instances[instance][0]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, invert))
            elif master in self.partitions and pin.startswith("scan_in["):
                found.append(("partition", instance, port_index(pin), invert))
            else:
                through = passes(master)
                if through and pin == through[0]:
                    out = netlist.net(instance, through[1])
                    if out:
                        found += self.successors(out, invert ^ through[2], seen)
        return found

    def clock_root(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = None
        netlist = self.netlist
        driver = netlist.driver.get(net)
        result = None
        if driver is None:
            result = None
        elif driver[0] == "port":
            result = driver[1]
        else:
            master = netlist.instances[driver[0]][0]
            through = passes(master)
            pin = through[0] if through else ("CLK" if master.startswith("ICG") else None)
            if pin and netlist.net(driver[0], pin):
                result = self.clock_root(netlist.net(driver[0], pin))
        self.clock_memo[net] = result
        return result

    def flops(self):
        netlist = self.netlist
        found = {}
        for name, (master, connections) in netlist.instances.items():
            if is_flop(master):
                clock = netlist.net(name, "CLK")
                found[name] = self.clock_root(clock) if clock else None
            elif master in self.partitions:
                inner = self.partitions[master]
                for flop, domain in inner["flops"].items():
                    pin_net = netlist.net(name, domain) if domain else None
                    found[f"{name}/{flop}"] = self.clock_root(pin_net) if pin_net else None
        return found

    def trace(self):
        netlist = self.netlist
        chains = []
        inputs = sorted(netlist.port_bits("scan_in"), key=port_index) if "scan_in" in netlist.ports else []
        for scan_in in inputs:
            chain = {"scan_in": scan_in, "scan_out": None, "flops": [], "invert": 0, "traced": False}
            chains.append(chain)
            net = netlist.root(scan_in)
            invert = 0
            where = scan_in
            while True:
                found = self.successors(net, invert, set())
                if len(found) != 1:
                    if not found:
                        self.errors.append(f"{scan_in}: the chain stops after {where} "
                                           f"({len(chain['flops'])} flops), which reaches no scan input or scan_out")
                    else:
                        names = ", ".join(item[1] if item[0] != "partition" else f"{item[1]}/scan_in[{item[2]}]"
                                          for item in found[:4])
                        self.errors.append(f"{scan_in}: the chain forks after {where} into {len(found)} "
                                           f"scan inputs ({names})")
                    break
                step = found[0]
                if step[0] == "port":
                    chain["scan_out"] = step[1]
                    chain["invert"] = step[2]
                    chain["traced"] = True
                    if port_index(step[1]) != port_index(scan_in):
                        self.errors.append(f"{scan_in}: the chain ends on {step[1]}")
                        chain["traced"] = False
                    break
                if step[0] == "flop":
                    flop = step[1]
                    if flop in chain["flops"] or len(chain["flops"]) > 100000:
                        self.errors.append(f"{scan_in}: the chain loops at {flop}")
                        break
                    chain["flops"].append(flop)
                    invert = step[2] ^ 1
                    where = flop
                    net = netlist.net(flop, "QN") or netlist.net(flop, "Q")
                    if netlist.net(flop, "QN") is None:
                        invert ^= 1
                    if net is None:
                        self.errors.append(f"{scan_in}: {flop} has no output net")
                        break
                else:
                    instance, index, invert = step[1], step[2], step[3]
                    master = netlist.instances[instance][0]
                    inner = self.partitions[master]["chains"]
                    if index >= len(inner) or not inner[index]["traced"]:
                        self.errors.append(f"{scan_in}: chain {index} of {instance} ({master}) is not traced")
                        break
                    chain["flops"] += [f"{instance}/{flop}" for flop in inner[index]["flops"]]
                    invert ^= inner[index]["invert"]
                    where = f"{instance}/scan_out[{index}]"
                    net = netlist.net(instance, f"scan_out[{index}]")
                    if net is None:
                        self.errors.append(f"{scan_in}: {where} is not connected")
                        break
        return chains

    def d_cone_domains(self, flop, limit=20000):
        netlist = self.netlist
        domains = set()
        pending = [netlist.net(flop, "D")]
        seen = set()
        while pending and len(seen) < limit:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master = netlist.instances[driver[0]][0]
            if is_flop(master):
                clock = netlist.net(driver[0], "CLK")
                domains.add(self.clock_root(clock) if clock else None)
            elif master in self.partitions:
                for pin, (direction, kind) in netlist.pins[master].items():
                    if kind == "CLOCK" and netlist.net(driver[0], pin):
                        domains.add(self.clock_root(netlist.net(driver[0], pin)))
            else:
                for pin, net_in in netlist.instances[driver[0]][1].items():
                    if netlist.pins[master].get(pin, ("INPUT",))[0] == "INPUT":
                        pending.append(netlist.root(net_in))
        return domains


def first_stage(name):
    return re.search(r"(^|[./])meta(\$|$|\[)", name.split("/")[-1]) is not None


# CHECKS
def check(level, chains, max_chain):
    problems = list(level.errors)
    domains = level.flops()
    counts = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            counts[flop] += 1
    for chain in chains:
        if not chain["traced"]:
            continue
        length = len(chain["flops"])
        chain["length"] = length
        clocks = sorted({str(domains.get(flop)) for flop in chain["flops"]})
        chain["clocks"] = clocks
        if length == 0:
            problems.append(f"{chain['scan_in']}: the chain holds no flop")
            continue
        if length > max_chain:
            problems.append(f"{chain['scan_in']}: {length} flops, over {max_chain}")
        if len(clocks) > 1:
            problems.append(f"{chain['scan_in']}: clock domains mixed ({', '.join(clocks)})")
        if "None" in clocks:
            problems.append(f"{chain['scan_in']}: a flop's clock traces to no port")
        last = chain["flops"][-1]
        chain["last"] = last
        foreign = set()
        if "/" not in last:
            foreign = {str(domain) for domain in level.d_cone_domains(last)} - {str(domains.get(last))}
        if first_stage(last) or foreign:
            reason = f"fed from {', '.join(sorted(foreign))}" if foreign else "register meta of a synchronizer"
            problems.append(f"{chain['scan_in']}: the chain ends on a synchronizer's first stage, {last} ({reason})")
    # Scan enable reach
    netlist = level.netlist
    unreached = [name for name, (master, connections) in netlist.instances.items()
                 if (is_scan_flop(master) or master.startswith("ICG"))
                 and level.clock_root(netlist.net(name, "SE")) != "scan_en"]
    if unreached:
        problems.append(f"{len(unreached)} scan flops or clock gates with SE not on scan_en, "
                        f"such as {', '.join(sorted(unreached)[:3])}")

    missing = [flop for flop in domains if counts[flop] == 0]
    doubled = [flop for flop, count in counts.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} flop{'s' if len(missing) > 1 else ''} on no chain, such as {', '.join(sorted(missing)[:3])}")
    if doubled:
        problems.append(f"{len(doubled)} flop{'s' if len(doubled) > 1 else ''} on more than one chain, such as {', '.join(sorted(doubled)[:3])}")
    return problems, domains, missing


def trace_level(netlist_path, pin_path, partitions):
    netlist = Netlist(netlist_path, pin_path)
    level = Level(netlist, partitions)
    return netlist, level, level.trace()


# TESTBENCH INCLUDES
def write_includes(netlist, chains, domains, folder, margin):
    clocks = sorted({domain for domain in domains.values() if domain} & set(netlist.ports))
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    width = len(netlist.port_bits("scan_in")) if "scan_in" in netlist.ports else 0
    traced = [chain for chain in chains if chain["traced"] and chain["flops"]]
    with open(f"{folder}/scan_chains.svh", "w") as out:
        out.write(f"localparam int SCAN_WIDTH = {max(width, 1)};\n")
        out.write(f"localparam int CHAINS = {max(len(traced), 1)};\n")
        out.write(f"localparam int CYCLES = {longest + margin};\n")
        rows = traced or [{"scan_in": "scan_in[0]", "flops": [None] * (longest + margin + 1), "invert": 0}]
        out.write("localparam int PORT [CHAINS] = '{" + ", ".join(str(port_index(c["scan_in"])) for c in rows) + "};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in rows) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in rows) + "};\n")
        out.write(f"localparam string LEVEL = \"{netlist.name}\";\n")
    with open(f"{folder}/scan_dut.svh", "w") as out:
        connections = []
        for name, (direction, span) in netlist.ports.items():
            if name == "scan_in":
                connections.append(f"    .scan_in (scan_in)")
            elif name == "scan_out":
                connections.append(f"    .scan_out (scan_out)")
            elif name == "scan_en":
                connections.append(f"    .scan_en (1'b1)")
            elif name in clocks:
                connections.append(f"    .{name} (shift_clock)")
            elif direction == "input":
                connections.append(f"    .{name} ('0)")
            else:
                connections.append(f"    .{name} ()")
        out.write(f"{netlist.name} dut (\n" + ",\n".join(connections) + "\n);\n")
    return clocks


def summary(chains):
    lengths = [len(chain["flops"]) for chain in chains if chain["traced"]]
    return f"{len(chains)} chains, longest {max(lengths, default=0)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pins")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=NETLIST:PINS")
    parser.add_argument("--max-chain", type=int, default=1500)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--json", required=True)
    parser.add_argument("--includes", required=True, help="folder of the testbench's include files")
    parser.add_argument("--expect", help="chains.json of another run, whose chains the testbench expects")
    arguments = parser.parse_args()

    # PARTITIONS
    partitions = {}
    partition_problems = []
    for item in arguments.partition:
        master, paths = item.split("=", 1)
        netlist_path, pin_path = paths.split(":")
        netlist, level, chains = trace_level(netlist_path, pin_path, {})
        problems, domains, missing = check(level, chains, arguments.max_chain)
        partitions[master] = {"chains": chains, "flops": domains}
        print(f"scantrace: partition {master}: {summary(chains)}, {len(domains)} flops")
        partition_problems += [f"{master}: {problem}" for problem in problems]

    # LEVEL
    netlist, level, chains = trace_level(arguments.netlist, arguments.pins, partitions)
    problems, domains, missing = check(level, chains, arguments.max_chain)
    for master, data in partitions.items():
        width = len([pin for pin in netlist.pins[master] if pin.startswith("scan_in[")])
        if width != len(data["chains"]):
            problems.append(f"{master}: its netlist has {len(data['chains'])} chains, the top's cell {width} scan inputs")
    problems = partition_problems + problems
    own = sum(1 for flop in domains if "/" not in flop)
    print(f"scantrace: {netlist.name}: {summary(chains)}, {len(domains)} flops ({own} of the level's own)")
    for chain in chains:
        if chain["traced"]:
            print(f"scantrace:   {chain['scan_in']} -> {chain['scan_out']}: {len(chain['flops'])} flops, "
                  f"clock {'/'.join(chain.get('clocks', []))}, {'inverting' if chain['invert'] else 'not inverting'}")
    for problem in problems:
        print(f"scantrace: FAIL {problem}")

    expected = chains
    if arguments.expect:
        expected = json.load(open(arguments.expect))["chains"]
        print(f"scantrace: the testbench expects the chains of {arguments.expect}")
    clocks = write_includes(netlist, expected, domains, arguments.includes, arguments.margin)
    with open(arguments.json, "w") as out:
        lengths = [len(chain["flops"]) for chain in chains if chain["traced"]]
        found = (f"{len(chains)} chains, {len(lengths)} traced, longest {max(lengths, default=0)}, "
                 f"{len(domains)} flops")
        json.dump({"level": netlist.name, "summary": found, "clocks": clocks, "flops": len(domains), "missing": missing[:100],
                   "problems": problems, "chains": chains}, out)
    untraced = any(not chain["traced"] for chain in chains) or not chains
    sys.exit(2 if untraced else 1 if problems else 0)


if __name__ == "__main__":
    main()
