#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from own_pending import Verdict

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
NUMBER = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"


def read_figures(path):
    figures = {"worst": {}, "boundary": {}, "ports": [], "partitions": [], "complete": False}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "partitions":
            figures["partitions"] = words[1:]
        elif words[0] == "worst":
            figures["worst"][words[1]] = slack_of(words[3:])
        elif words[0] == "boundary":
            figures["boundary"][(words[1], words[2])] = slack_of(words[3:])
        elif words[0] == "port":
            figures["ports"].append((words[1], words[2], words[3], None if words[4] == "none" else float(words[4])))
        elif words[0] == "end":
            figures["complete"] = True
    return figures


def slack_of(words):
    if not words or words[0] == "none":
        return None
    text = " ".join(words[1:]).replace("{", "").replace("}", "")
    return float(words[0]), text


def read_budgets(path):
    """Port delays, clock latency, period and setup uncertainty of a partition's functional SDC."""
    budgets = {"input": {}, "output": {}, "latency": 0.0}
    for line in path.read_text().splitlines():
        if line.startswith("create_clock") and "{clk}" in line:
            budgets["period"] = float(re.search(rf"-period ({NUMBER})", line).group(1))
        elif line.startswith("set_clock_uncertainty -setup"):
            budgets["uncertainty"] = float(line.split()[2])
        elif line.startswith("set_clock_latency") and "{clk}" in line:
            budgets["latency"] += float(re.search(rf" ({NUMBER}) ", line).group(1))
        else:
            match = re.match(rf"set_(input|output)_delay ({NUMBER}) .*-max .*\[get_ports \{{(.*)\}}\]$", line)
            if match:
                budgets[match.group(1)][match.group(3)] = float(match.group(2))
    if "period" not in budgets or "uncertainty" not in budgets or not budgets["input"]:
        raise ValueError(f"{path} has no clock, uncertainty or input delays")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", type=Path, help="folder of the level netlists and the flat sessions")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    verdict = Verdict("flat-timing", args.pending)

    for level in ("ilex_dir", "ilex_bank", "ilex_snoop"):
        source = args.flat / f"{level}.source"
        if source.exists():
            print(f"{level:10} " + ", ".join(source.read_text().split("\n")[:2]).replace("database ", ""))
        else:
            verdict.broken(f"flat_source/{level}", f"no {source}")

    # WORST PATHS
    sessions = {}
    print("\nmode  corner  setup (ps)  hold (ps)")
    for mode in MODES:
        for corner in CORNERS:
            path = args.flat / f"{mode}.{corner}.figures"
            if not path.exists() or not read_figures(path)["complete"]:
                verdict.broken(f"flat_setup/{mode}/{corner}", f"session figures {path} missing or cut short")
                continue
            figures = sessions[(mode, corner)] = read_figures(path)
            cells = []
            for check in ("setup", "hold"):
                worst = figures["worst"].get(check)
                key = f"flat_{check}/{mode}/{corner}"
                if worst is None:
                    verdict.broken(key, "no path reported")
                    cells.append("none")
                    continue
                state = verdict.judge(key, worst[0] >= 0, f"{worst[0]:.1f} ps, {worst[1]}")
                cells.append(f"{worst[0]:8.1f} {state}")
            print(f"{mode:5} {corner:6}  {cells[0]:14}  {cells[1]}")

    # PARTITION EDGES
    print("\npaths across partition edges, worst slack (ps)")
    print("mode  corner  partition       in setup        in hold      out setup       out hold")
    for (mode, corner), figures in sessions.items():
        for partition in figures["partitions"]:
            cells = []
            for side in ("input", "output"):
                for check in ("setup", "hold"):
                    worst = figures["boundary"].get((check, f"{partition}/{side}"))
                    key = f"flat_{check}/{mode}/{corner}/{partition}/{side}"
                    if worst is None:
                        cells.append("none")
                        continue
                    state = verdict.judge(key, worst[0] >= 0, f"{worst[0]:.1f} ps, {worst[1]}")
                    cells.append(f"{worst[0]:.1f}{'' if state == 'pass' else ' ' + state}")
            print(f"{mode:5} {corner:6}  {partition:9}  " + "  ".join(f"{cell:>13}" for cell in cells))

    # PORT BUDGETS
    # Inputs must reach the partition by the clock latency budget plus their input delay. Outputs must be
    # required no earlier than the next edge plus that latency, less the uncertainty and their output delay.
    figures = sessions.get(("func", "slow"))
    if figures is None:
        verdict.broken("flat_budget", "no functional session at the slow corner")
        return verdict.finish()
    # Mean clock arrival of each partition's own flops, beside the latency budget that the ports count from.
    means = {}
    clocks_path = args.flat / "func.slow.clocks"
    if clocks_path.exists():
        for line in clocks_path.read_text().splitlines():
            clock, pin, cell, early, late = line.split()
            if clock == "clk" and not cell.startswith("fake"):
                means.setdefault(pin.split("/")[0], []).append((float(early) + float(late)) / 2)

    print("\nport budgets, func at the slow corner (ps; margin is budget minus what flat timing uses)")
    print("partition  clock mean  ports  worst input (port, margin)       worst output (port, margin)      untimed")
    for partition in figures["partitions"]:
        ports = [port for port in figures["ports"] if port[0] == partition]
        level = "ilex_snoop" if partition.startswith("u_snoop") else "ilex_bank"
        sdc = args.flat / f"{level}.budgets.sdc"
        key = f"flat_budget/{partition}"
        try:
            budgets = read_budgets(sdc)
        except (OSError, ValueError, AttributeError) as error:
            verdict.broken(key, f"budgets of {level} not read: {error}")
            continue
        worst = {"input": None, "output": None}
        untimed = []
        judged = 0
        over = []
        for _, port, direction, time in ports:
            budget = budgets[direction].get(port)
            if budget is None:
                continue
            if time is None:
                untimed.append(port)
                continue
            if direction == "input":
                used = time - budgets["latency"]
            else:
                used = budgets["period"] + budgets["latency"] - budgets["uncertainty"] - time
            margin = budget - used
            judged += 1
            if worst[direction] is None or margin < worst[direction][1]:
                worst[direction] = (port, margin)
            if margin < 0:
                over.append((margin, port))
        found = {port[1] for port in ports}
        missing = [port for direction in ("input", "output") for port in budgets[direction] if port not in found]
        if missing or not judged:
            verdict.broken(key, f"{len(missing)} budgeted ports not found in the flat design, {judged} judged")
            continue
        text = {d: f"{worst[d][0]} {worst[d][1]:.1f}" if worst[d] else "none" for d in worst}
        worst_over = ", ".join(f"{port} {margin:.1f}" for margin, port in sorted(over)[:4])
        state = verdict.judge(key, not over, f"{len(over)} ports over budget, worst: {worst_over}")
        mean = f"{sum(means[partition]) / len(means[partition]):.0f}" if partition in means else "none"
        print(f"{partition:9}  {mean:>4} / {budgets['latency']:.0f}  {judged:5}  {text['input']:31}  "
              f"{text['output']:31}  {len(untimed)} {state}")
        if untimed:
            print(f"           untimed in flat (no path through the pin): {' '.join(untimed)}")

    print(f"\nreports: {args.flat}/MODE.CORNER.rpt")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
