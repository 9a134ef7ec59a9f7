#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one planted change, for the hand-off's fault cases")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("change", help="'shape LAYER/DATATYPE X0 Y0 X1 Y1' or 'move CELL X Y DX DY' (the instance with its origin at X Y), in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    words = [line for line in open(args.change) if line.strip() and not line.startswith("#")][0].split()

    # A box on one layer of the top cell
    if words[0] == "shape":
        layer, datatype = (int(value) for value in words[1].split("/"))
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*(float(value) for value in words[2:6])))
        print(f"plant: box on {layer}/{datatype} at ({', '.join(words[2:6])}) um")

    # One placed cell, found by its origin, moved by an offset
    elif words[0] == "move":
        name = words[1]
        x, y, dx, dy = (float(value) for value in words[2:6])
        found = [instance for instance in top.each_inst() if instance.cell.name == name
                 and abs(instance.dcplx_trans.disp.x - x) < 0.0005 and abs(instance.dcplx_trans.disp.y - y) < 0.0005]
        if len(found) != 1:
            sys.exit(f"plant: {len(found)} instances of {name} at ({x}, {y}) um")
        found[0].transform(db.DTrans(dx, dy))
        print(f"plant: {name} at ({x}, {y}) um moved by ({dx}, {dy}) um")
    else:
        sys.exit(f"plant: no such change, {words[0]}")
    layout.write(args.copy)


if __name__ == "__main__":
    main()
