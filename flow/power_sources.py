#!/usr/bin/env python3
import argparse
import re


def pins(text, net):
    match = re.search(rf"^\s*- {net} \+ NET {net} .*?;\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no pin for {net}")
    boxes = []
    for layer, x0, y0, x1, y1, x, y in re.findall(
        r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \)", match.group(0)
    ):
        if layer == "met5":
            boxes.append((int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
    if not boxes:
        raise SystemExit(f"{net} has no met5 pin")
    return boxes


# feed points where the met4 straps meet the met5 supply pins
def feed_points(text, net, boxes):
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    body = re.search(rf"^\s*- {net} .*?;\s*$", section, re.M | re.S)
    if not body:
        raise SystemExit(f"{net} has no special wiring")
    points = set()
    for x, y in re.findall(r"\( (\d+) (\d+) \) via5_\w+", body.group(0)):
        x, y = int(x), int(y)
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            points.add((x, y))
    if not points:
        raise SystemExit(f"no via between met4 and the {net} pins")
    return sorted(points, key=lambda point: (point[1], point[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", default=["vccd1", "vssd1"])
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    print("[power]")
    for net in args.nets:
        points = feed_points(text, net, pins(text, net))
        rows = [f'["met5", {x / units:.2f}, {y / units:.2f}]' for x, y in points]
        print(f"sources.{net} = [")
        for start in range(0, len(rows), 4):
            print("    " + ", ".join(rows[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
