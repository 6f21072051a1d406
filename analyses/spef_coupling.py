#!/usr/bin/env python3

import argparse
import re
import sys


def fail(text):
    print(f"spef coupling: {text}")
    sys.exit(1)


# a capacitance between two nodes of one net is no crosstalk and is never changed
def is_own(node, key, own):
    return node in own or node.split(":")[0] == key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    # the timer's own coupling factor acts as one for any value above zero, so a factor of two is made here
    parser.add_argument("--scale", type=float)
    parser.add_argument("--raise", dest="raised", nargs=2, metavar=("NET", "PF"))
    parser.add_argument("--clock-nets", metavar="DEF")
    args = parser.parse_args()
    if (args.scale is None) == (args.raised is None):
        fail("give either --scale or --raise")

    with open(args.source) as stream:
        lines = stream.read().split("\n")

    # names of nets in the name map
    mapped = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and line.split(" ", 1)[0][1:].isdigit():
                key, name = line.split(" ", 1)
                mapped[name.strip().replace("\\", "")] = key
            elif line.strip():
                in_map = False

    only = None
    if args.clock_nets:
        clock_names = set()
        net = None
        inside = False
        with open(args.clock_nets) as layout:
            for line in layout:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not inside:
                    continue
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                if "+ USE CLOCK" in line:
                    clock_names.add(net.replace("\\", ""))
        if not clock_names:
            fail(f"no clock nets in {args.clock_nets}")
        only = {mapped.get(name, name) for name in clock_names}
        print(f"spef coupling: {len(only)} clock nets")

    pair = None
    if args.raised:
        net = args.raised[0]
        key = mapped.get(net, net)
        largest = None
        inside = False
        in_cap = False
        for line in lines:
            if line.startswith("*D_NET "):
                inside = line.split()[1] == key
                continue
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            fields = line.split()
            if inside and in_cap and len(fields) == 4 and not line.startswith("*"):
                value = float(fields[3])
                if largest is None or value > largest[0]:
                    largest = (value, fields[1], fields[2])
            if inside and line.startswith("*END"):
                break
        if largest is None:
            fail(f"no coupling capacitance on {net}")
        pair = {(largest[1], largest[2]), (largest[2], largest[1])}
        print(f"spef coupling: {net} {largest[1]} to {largest[2]} raised from {largest[0]} to {args.raised[1]} pF")

    output = []
    selected = True
    header = None
    extra = 0.0
    in_cap = False
    in_conn = False
    own = set()
    key = None
    changed = 0
    for line in lines:
        if line.startswith("*D_NET "):
            header = len(output)
            extra = 0.0
            key = line.split()[1]
            selected = only is None or key in only
            own = set()
            output.append(line)
            continue
        if line.startswith("*CONN"):
            in_conn = True
        elif line.startswith("*CAP"):
            in_conn = False
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*INDUC"):
            in_cap = False
        fields = line.split()
        if in_conn and len(fields) >= 2 and fields[0] in ("*P", "*I"):
            own.add(fields[1])
        if in_cap and len(fields) == 4 and not line.startswith("*") and selected \
                and not (is_own(fields[1], key, own) and is_own(fields[2], key, own)):
            value = float(fields[3])
            if args.scale is not None:
                new = value * args.scale
            elif (fields[1], fields[2]) in pair:
                new = float(args.raised[1])
            else:
                new = value
            if new != value:
                extra += new - value
                changed += 1
                line = f"{fields[0]} {fields[1]} {fields[2]} {new:.6g}"
        if line.startswith("*END") and header is not None:
            name, total = output[header].split()[1:3]
            output[header] = f"*D_NET {name} {float(total) + extra:.6g}"
            header = None
        output.append(line)

    if header is not None:
        fail("last net has no *END")
    if changed == 0:
        fail("no coupling capacitance changed")
    with open(args.target, "w") as stream:
        stream.write("\n".join(output))
    print(f"spef coupling: {changed} coupling entries changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
