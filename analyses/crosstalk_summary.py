#!/usr/bin/env python3

import argparse
import json
import os
import sys

CHECKS = ("setup", "hold")
NEIGHBOUR_NETS = 4
NEIGHBOURS = 3


class Malfunction(Exception):
    pass


def read_session(prefix):
    rows = {"slack": {}, "arrival": []}
    path = prefix + ".tsv"
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Malfunction(f"missing {path}")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 8:
                _, _, check, worst, total, count, start, end = fields
                rows["slack"][check] = {
                    "worst": float(worst), "total": float(total), "count": int(count), "start": start, "end": end}
            elif fields[0] == "arrival" and len(fields) == 7:
                _, _, kind, clock, pin, early, late = fields
                rows["arrival"].append((kind, clock, pin, float(early), float(late)))
            else:
                raise Malfunction(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for check in CHECKS:
        if check not in rows["slack"]:
            raise Malfunction(f"{path}: no {check} section")
    for kind in ("port", "crossing"):
        clocks = {row[1] for row in rows["arrival"] if row[0] == kind}
        if kind == "crossing" and clocks != {"core_clk", "host_clk"}:
            raise Malfunction(f"{path}: crossing registers of {sorted(clocks)} only")
        if kind == "port" and "core_clk" not in clocks:
            raise Malfunction(f"{path}: no core_clk port registers")
    for check in CHECKS:
        json_path = f"{prefix}.{check}.json"
        if not os.path.isfile(json_path):
            raise Malfunction(f"missing {json_path}")
        try:
            with open(json_path) as stream:
                rows[check + "_paths"] = json.load(stream)["checks"]
        except (ValueError, KeyError) as error:
            raise Malfunction(f"{json_path}: {error}")
    if not os.path.isfile(prefix + ".txt"):
        raise Malfunction(f"missing {prefix}.txt")
    return rows


def clock_ranges(arrivals, kind):
    ranges = {}
    for row_kind, clock, _, early, late in arrivals:
        if row_kind != kind:
            continue
        entry = ranges.setdefault(clock, {"early": [], "late": []})
        entry["early"].append(early)
        entry["late"].append(late)
    return ranges


def coupled_neighbours(spef, nets):
    """Coupling capacitances (pF) of each named net to other nets, summed by neighbour."""
    wanted = set(nets)
    names = {}
    found = {}
    current = None
    key = None
    own = set()
    section = None
    in_map = False
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    number, name = line.split(None, 1)
                    names[number] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET "):
                key = line.split()[1]
                name = names.get(key, key)
                current = name if name in wanted else None
                own = set()
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.strip()
                continue
            if line.startswith("*END"):
                current = None
                continue
            fields = line.split()
            if section == "*CONN" and len(fields) >= 2:
                own.add(fields[1])
            elif section == "*CAP" and len(fields) == 4:
                first, second = fields[1], fields[2]
                first_own = first in own or first.split(":")[0] == key
                second_own = second in own or second.split(":")[0] == key
                if first_own and second_own:
                    continue
                other = second if first_own else first
                prefix, _, suffix = other.partition(":")
                if suffix and not suffix.isdigit():
                    label = f"{names.get(prefix, prefix)}/{suffix}"
                else:
                    label = names.get(prefix, prefix)
                table = found.setdefault(current, {})
                table[label] = table.get(label, 0.0) + float(fields[3])
    return found


def path_nets(path):
    nets = []
    seen = set()
    for part in ("source_clock_path", "source_path", "target_clock_path"):
        for point in path.get(part, []):
            net = point.get("net")
            if net and (part, net) not in seen:
                seen.add((part, net))
                nets.append((part, net))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--views", nargs="+", default=["single", "bound", "clock"])
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=PATH of each corner's coupled SPEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    spefs = dict(item.split("=", 1) for item in args.spef)
    lines = []
    verdicts = []
    misses = []
    try:
        sessions = {}
        for mode in args.modes:
            for corner in args.corners:
                for view in args.views:
                    sessions[mode, corner, view] = read_session(f"{args.dir}/{mode}_{corner}_{view}")

        lines.append(f"Crosstalk bound of {args.revision}")
        lines.append("")
        lines.append("worst slack in ns: the sign-off's view (single: coupling once, to ground), the bound (late "
                     "arrivals with coupling doubled, early ones without) and the bound on the clock nets alone (clock)")
        lines.append(f"{'mode':6} {'corner':13} {'check':6} " + " ".join(f"{view:>8}" for view in args.views) +
                     f" {'tns':>9} {'ends':>5}  bound's worst path")
        for mode in args.modes:
            for corner in args.corners:
                for check in CHECKS:
                    single = sessions[mode, corner, "single"]["slack"][check]
                    bound = sessions[mode, corner, "bound"]["slack"][check]
                    worst = " ".join(f"{sessions[mode, corner, view]['slack'][check]['worst']:8.3f}"
                                     for view in args.views)
                    lines.append(f"{mode:6} {corner:13} {check:6} {worst} "
                                 f"{bound['total']:9.3f} {bound['count']:5d}  {bound['start']} to {bound['end']}")
                    name = f"{check}_{mode}_{corner}"
                    views = f"sign-off view {single['worst']:.3f} ns"
                    if "clock" in args.views:
                        views += f", clock nets alone {sessions[mode, corner, 'clock']['slack'][check]['worst']:.3f} ns"
                    if bound["worst"] < 0:
                        verdicts.append(f"crosstalk {args.revision} {name}: missed, worst {bound['worst']:.3f} ns "
                                        f"({views}), {bound['count']} endpoints below zero "
                                        f"({bound['start']} to {bound['end']})")
                        misses.append((mode, corner, check))
                    else:
                        verdicts.append(f"crosstalk {args.revision} {name}: met, worst {bound['worst']:.3f} ns "
                                        f"({views})")
        lines.append("")

        lines.append("clock arrivals in ns at the registers on port paths and where the domains meet, "
                     "early (min) and late (max)")
        for mode in args.modes:
            for corner in args.corners:
                for view in args.views:
                    arrivals = sessions[mode, corner, view]["arrival"]
                    for kind in ("port", "crossing"):
                        for clock, entry in sorted(clock_ranges(arrivals, kind).items()):
                            early, late = entry["early"], entry["late"]
                            lines.append(
                                f"{mode:6} {corner:13} {view:6} {kind:8} {clock:9} {len(early):5d} regs  "
                                f"early {min(early):6.3f}..{max(early):6.3f}  late {min(late):6.3f}..{max(late):6.3f}  "
                                f"spread early {max(early) - min(early):.3f} late {max(late) - min(late):.3f} "
                                f"late-early {max(late) - min(early):.3f}")
                    crossing = clock_ranges(arrivals, "crossing")
                    mean = {clock: {side: sum(values) / len(values) for side, values in entry.items()}
                            for clock, entry in crossing.items()}
                    core, host = mean["core_clk"], mean["host_clk"]
                    lines.append(
                        f"{mode:6} {corner:13} {view:6} domain offset (core_clk less host_clk, mean at the crossing "
                        f"registers): early {core['early'] - host['early']:.3f}, late {core['late'] - host['late']:.3f}, "
                        f"range {core['early'] - host['late']:.3f}..{core['late'] - host['early']:.3f}")
        lines.append("")

        for mode, corner, check in misses:
            paths = [path for path in sessions[mode, corner, "bound"][check + "_paths"]
                     if float(path["slack"]) < 0]
            lines.append(f"negative {check} paths, {mode} at {corner} (up to one a path group), "
                         f"with the largest coupled neighbours of their most coupled nets")
            spef = spefs.get(corner)
            if spef is None or not os.path.isfile(spef):
                raise Malfunction(f"no SPEF for {corner}")
            nets = {net for path in paths for _, net in path_nets(path)}
            coupling = coupled_neighbours(spef, nets)
            for path in paths:
                lines.append(f"  {float(path['slack']) * 1e9:8.3f} ns  {path['startpoint']} to {path['endpoint']}"
                             " (net, where on the path, coupling to other nets, largest neighbours)")
                ranked = sorted(((sum(coupling.get(net, {}).values()), part, net)
                                 for part, net in path_nets(path)), reverse=True)
                for total, part, net in ranked[:NEIGHBOUR_NETS]:
                    neighbours = sorted(coupling.get(net, {}).items(), key=lambda item: -item[1])[:NEIGHBOURS]
                    listed = ", ".join(f"{name} {value * 1000:.1f} fF" for name, value in neighbours)
                    lines.append(f"      {net} ({part.replace('_', ' ')}) {total * 1000:.1f} fF: {listed}")
            lines.append("")
    except Malfunction as error:
        print(f"crosstalk: {args.revision}: {error}")
        return 1

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + [""] + verdicts) + "\n")
    for line in verdicts:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
