#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LIMIT_PCT = 8.0
HOLD_NAME = r"hold\d+"
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tap)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
TREE_NAME = re.compile(r"(^|/)clkbuf_")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": [], "area": None}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and not pin and words[0] == "CLASS":
                    masters[name]["class"] = words[1:]
                elif name and not pin and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_components(path):
    components = []
    inside = False
    statement = ""
    declared = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = re.match(r"\s*- (\S+) (\S+).*;", statement)
                if not match:
                    sys.exit(f"FAIL  unparsed component: {statement.strip()}")
                name, master = match.groups()
                components.append((name.replace("\\", ""), master))
                statement = ""
        else:
            sys.exit(f"FAIL  {path} has no complete COMPONENTS section")
    if declared != len(components):
        sys.exit(f"FAIL  {path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the clock tree or routing")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--name", default=HOLD_NAME, help="instance names that hold repair gives (regular expression)")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components = read_components(args.def_file)
    hold_name = re.compile(rf"(^|/)(?:{args.name})$")

    failures = []
    total = 0.0
    hold_area = defaultdict(float)
    hold_count = defaultdict(int)
    delay_elsewhere = 0
    delay_elsewhere_area = 0.0
    tree = 0
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            sys.exit(f"FAIL  {name}: master {master} is in no LEF given")
        kind = masters[master]["class"]
        if "BLOCK" in kind or PHYSICAL_MASTER.search(master) or PHYSICAL_CLASSES & set(kind):
            continue
        area = masters[master]["area"]
        total += area
        tree += bool(TREE_NAME.search(name))
        if hold_name.search(name):
            if not BUFFER_MASTER.search(master):
                failures.append(f"{name} has a hold buffer's name, but its master {master} is no buffer or delay cell")
                continue
            hold_area[master] += area
            hold_count[master] += 1
        elif re.search(r"__(dlygate|dlymetal|clkdlybuf)", master):
            delay_elsewhere += 1
            delay_elsewhere_area += area

    if not tree:
        failures.append("no clock tree buffer (clkbuf_*): this DEF is from before the tree and hold repair")
    if total <= 0.0:
        failures.append("no standard cells")

    area = sum(hold_area.values())
    share = 100.0 * area / total if total else float("inf")
    for master in sorted(hold_area):
        print(f"      {hold_count[master]:6d} {master:40s} {hold_area[master]:12.1f} um2")
    print(f"      hold buffers: {sum(hold_count.values())} cells named {args.name} with a buffer or delay master,"
          f" {area:.1f} um2")
    print(f"      standard-cell area: {total:.1f} um2 (without fill, decap, tap and macros)")
    if delay_elsewhere:
        print(f"note  {delay_elsewhere} delay cells under other names ({delay_elsewhere_area:.1f} um2), such as port buffers"
              " that repair resized, are not counted")
    for failure in failures:
        print(f"FAIL  {failure}")
    ok = not failures and share < LIMIT_PCT
    print(f"{'pass' if ok else 'FAIL'}  hold buffer share {share:.2f}% of cell area, under {LIMIT_PCT}% required")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
