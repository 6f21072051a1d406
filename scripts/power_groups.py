#!/usr/bin/env python3
"""Power at the workload by group, from the sign-off's per-instance power table and its activity file.

Groups: the spare cells (instances named spare_*, with their leakage apart), the macros' own power by port (the view charges the same energy on every edge of clk0 and clk1,
so each macro's figure is split by its clock pins' toggle rates), the clock network (tree buffers and
inverters, SRAM leaves, clock gates), registers and latches, and other logic (fill, tap and decap cells
included). Exits 1 when a file is missing or a row cannot be read.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(s?dlclkp|clkbuf|clkinv|clkdlybuf)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|delaybuf_|u_\w+_clock_leaf)")
REGISTER_CELL = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dfx|dfr|dl[x]|dlr)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO_CLOCK = re.compile(r"^(.+)\.clk([01])$")


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"power groups: no activity read from {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    groups = defaultdict(float)
    counts = defaultdict(int)
    spare_leakage = 0.0
    macros = {}
    try:
        with open(args.instances) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = row["instance"]
                cell = row["cell"]
                power = float(row["total_w"]) * 1e3
                if "sram" in cell:
                    macros[name] = power
                    continue
                if name.startswith("spare_"):
                    group = "spare cells"
                    spare_leakage += float(row["leakage_w"]) * 1e3
                elif CLOCK_CELL.search(cell) or CLOCK_NAME.search(name):
                    group = "clock network"
                elif REGISTER_CELL.search(cell):
                    group = "registers"
                else:
                    group = "other logic"
                groups[group] += power
                counts[group] += 1
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power groups: cannot read {args.instances}: {error}")
    if not macros:
        sys.exit("power groups: no macro in the table")

    ports = defaultdict(float)
    per_macro = {}
    for name, power in sorted(macros.items()):
        toggles = [rates.get(f"{name}.clk{port}") for port in (0, 1)]
        if None in toggles:
            sys.exit(f"power groups: no activity for the clock pins of {name}")
        total = sum(toggles)
        shares = [toggle / total if total else 0.5 for toggle in toggles]
        for port in (0, 1):
            ports[port] += power * shares[port]
        per_macro[name] = (power, toggles[0] / 2, toggles[1] / 2)

    print(f"power by group {args.label}".strip())
    print(f"{'group':32s} {'cells':>7s} {'mW':>9s}")
    print(f"{'macros, port 0 (host)':32s} {len(macros):7d} {ports[0]:9.3f}")
    print(f"{'macros, port 1 (playback)':32s} {len(macros):7d} {ports[1]:9.3f}")
    for group in ("clock network", "registers", "other logic", "spare cells"):
        print(f"{group:32s} {counts[group]:7d} {groups[group]:9.3f}")
    print(f"{'spare cells, leakage alone':32s} {counts['spare cells']:7d} {spare_leakage:9.4f}")
    total = sum(groups.values()) + sum(macros.values())
    print(f"{'total':32s} {'':7s} {total:9.3f}")
    print()
    print(f"{'macro':20s} {'mW':>8s} {'clk0 edges/s':>14s} {'clk1 edges/s':>14s}")
    for name, (power, edges0, edges1) in per_macro.items():
        print(f"{name:20s} {power:8.3f} {edges0:14.4g} {edges1:14.4g}")


if __name__ == "__main__":
    main()
