#!/usr/bin/env python3
import argparse

import klayout.db as kdb

# met1 to met5 (sky130 layers 68 to 72): pin shapes on datatype 16 are copied to the drawing datatype 20
METALS = range(68, 73)
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    copied = 0
    for number in METALS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    if not copied:
        raise SystemExit(f"no pin shape found on datatype {PIN} in {top.name}")
    layout.write(args.out)
    print(f"{top.name}: {copied} pin shapes copied to datatype {DRAWING}")


if __name__ == "__main__":
    main()
