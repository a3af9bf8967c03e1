#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path

from own_pending import Verdict

INSERTION_PS = 646
PARTITION_SKEW_PS = 60
SLICE_SKEW_PS = 120
# The host port flops have about 300 ps of margin on either side, so they must sit at the mean arrival. 30 ps
# is the window that sign-off gives registers on port paths at one level of an ASAP7 design.
HOST_OFFSET_PS = 30


def read_arrivals(path):
    """{clock: [(pin, cell, early, late)]} from a flat session's clock arrivals."""
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number} unread: {line}")
        clock, pin, cell, early, late = words
        arrivals.setdefault(clock, []).append((pin, cell, float(early), float(late)))
    return arrivals


def group_of(pin, partitions):
    for partition in partitions:
        if pin.startswith(partition + "/"):
            return partition
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", type=Path, help="folder of the flat sessions")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    verdict = Verdict("clock-check", args.pending)

    for level in ("ilex_dir", "ilex_bank", "ilex_snoop"):
        source = args.flat / f"{level}.source"
        if source.exists():
            print(f"{level:10} " + ", ".join(source.read_text().split("\n")[:2]).replace("database ", ""))

    for corner in ("slow", "fast"):
        figures_path = args.flat / f"func.{corner}.figures"
        clocks_path = args.flat / f"func.{corner}.clocks"
        figures = figures_path.read_text().splitlines() if figures_path.exists() else []
        if "end" not in figures or not clocks_path.exists():
            verdict.broken(f"clock_session/{corner}", f"flat session of func at {corner} missing or cut short")
            continue
        partitions = next(line.split()[1:] for line in figures if line.startswith("partitions"))
        host_pins = [line.split()[1] for line in figures if line.startswith("host ")]
        try:
            arrivals = read_arrivals(clocks_path)
        except ValueError as error:
            verdict.broken(f"clock_session/{corner}", str(error))
            continue
        judged = corner == "slow"
        print(f"\nfunc at the {corner} corner{'' if judged else ' (for information; the limits are at SS)'}")
        print("clock  group      sinks  macros  insertion (ps)  skew (ps)  mean (ps)")

        # INSERTION AND SKEW
        # Insertion is the late arrival. Skew and means take the midpoint of early and late, as the port budgets do.
        for clock in sorted(arrivals):
            sinks = arrivals[clock]
            groups = {}
            for sink in sinks:
                groups.setdefault(group_of(sink[0], partitions), []).append(sink)
            for group in sorted(groups) + ["slice"]:
                members = sinks if group == "slice" else groups[group]
                middles = [(early + late) / 2 for _, _, early, late in members]
                insertion = max(late for _, _, _, late in members)
                skew = max(middles) - min(middles)
                macros = sum(1 for _, cell, _, _ in members if cell.startswith("fake"))
                states = []
                if judged and clock == "clk":
                    limit = SLICE_SKEW_PS if group == "slice" else PARTITION_SKEW_PS
                    states.append(verdict.judge(f"clock_skew/{group}", skew <= limit,
                                                f"{skew:.1f} ps of skew, limit {limit}"))
                    if group == "slice":
                        worst = max(members, key=lambda sink: sink[3])
                        states.append(verdict.judge("clock_insertion", insertion <= INSERTION_PS,
                                                    f"{insertion:.1f} ps at {worst[0]}, limit {INSERTION_PS}"))
                state = next((s for s in states if s != "pass"), "pass" if states else "")
                print(f"{clock:5}  {group:9} {len(members):6}  {macros:6}  {insertion:14.1f}  {skew:9.1f}  "
                      f"{statistics.fmean(middles):9.1f}  {state}")

        # HOST PORT FLOPS
        flops = [sink for sink in arrivals.get("clk", []) if not sink[1].startswith("fake")]
        if not flops:
            verdict.broken("clock_host_ports", f"no clk registers in {clocks_path}")
            continue
        mean = statistics.fmean((early + late) / 2 for _, _, early, late in flops)
        by_instance = {pin.rsplit("/", 1)[0]: (early + late) / 2 for pin, _, early, late in flops}
        host = {}
        for pin in host_pins:
            instance = pin.rsplit("/", 1)[0]
            if instance in by_instance:
                host[instance] = by_instance[instance] - mean
        if not host:
            verdict.broken("clock_host_ports", "no host port register found in the flat session")
            continue
        low = min(host, key=host.get)
        high = max(host, key=host.get)
        spread = max(abs(host[low]), abs(host[high]))
        state = ""
        if judged:
            state = verdict.judge("clock_host_ports", spread <= HOST_OFFSET_PS,
                                  f"{spread:.1f} ps from the mean, limit {HOST_OFFSET_PS}")
        print(f"host port registers: {len(host)}, mean clk arrival {mean:.1f} ps, offsets {host[low]:+.1f} "
              f"({low}) to {host[high]:+.1f} ({high}) {state}")

    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
