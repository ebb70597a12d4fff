#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# A block's input pins are joined at the top by wire of any length on the pin's layer. A copy of the
# block's GDS gets a plate on that layer outward from each input pin, standing in for the top's wire, so
# that the antenna deck flags every gate behind an input that no diode inside the block protects on the
# pin's layer or below.
GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
              "TopMetal1": (126, 0)}
PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
RECT = re.compile(r"LAYER (\S+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;")


def input_pins(lef_text):
    pins = []
    for name, body in PIN.findall(lef_text):
        if not re.search(r"DIRECTION INPUT ;", body) or re.search(r"USE (POWER|GROUND) ;", body):
            continue
        rects = RECT.findall(body)
        if not rects:
            sys.exit(f"antenna plates: input {name} has no pin shape")
        for layer, *corners in rects:
            pins.append((name, layer, [float(value) for value in corners]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--length", type=float, default=500.0)
    args = parser.parse_args()

    with open(args.lef) as source:
        lef_text = source.read()
    size = re.search(rf"MACRO {re.escape(args.topcell)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", lef_text, re.S)
    if not size:
        sys.exit(f"antenna plates: no size of {args.topcell} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = input_pins(lef_text)
    if not pins:
        sys.exit(f"antenna plates: {args.lef} has no input pin")

    layout = db.Layout()
    layout.read(args.gds)
    block = layout.cell(args.topcell)
    if block is None:
        sys.exit(f"antenna plates: no cell {args.topcell} in {args.gds}")
    top = layout.create_cell(f"{args.topcell}_loaded")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans()))

    # PLATES
    # Each plate covers its pin, whose wire ends on it, and runs outward from the die edge that the pin touches.
    def dbu(value):
        return int(round(value / layout.dbu))

    area = 0.0
    for name, layer, (x1, y1, x2, y2) in pins:
        if layer not in GDS_LAYERS:
            sys.exit(f"antenna plates: input {name} is on {layer}, which has no GDS layer here")
        if x2 >= width:
            box = (x1, y1, x2 + args.length, y2)
        elif x1 <= 0:
            box = (x1 - args.length, y1, x2, y2)
        elif y2 >= height:
            box = (x1, y1, x2, y2 + args.length)
        elif y1 <= 0:
            box = (x1, y1 - args.length, x2, y2)
        else:
            sys.exit(f"antenna plates: input {name} does not touch the edge of {args.topcell}")
        top.shapes(layout.layer(*GDS_LAYERS[layer])).insert(db.Box(*[dbu(value) for value in box]))
        area = (box[2] - box[0]) * (box[3] - box[1])
    layout.write(args.out)
    print(f"antenna plates: {len(pins)} input pins of {args.topcell}, each with a plate of {area:.1f} um2, "
          f"in {top.name} of {args.out}")


if __name__ == "__main__":
    main()
