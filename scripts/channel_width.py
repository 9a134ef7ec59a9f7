#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

ROTATED = ("E", "W", "FE", "FW")

parser = argparse.ArgumentParser(description="widths of the channels between rows of slices, from the placed slices of a top")
parser.add_argument("--def", dest="layout", required=True, help="the top's layout")
parser.add_argument("--lef", action="append", required=True, help="the slice's abstract")
parser.add_argument("--master", default="spu_slice")
parser.add_argument("--slices", type=int, default=8)
parser.add_argument("--columns", type=int, default=2)
parser.add_argument("--limit-um", type=float, default=12.0)
parser.add_argument("--report", help="file that gets the table as well")
arguments = parser.parse_args()

faults = []
sizes, _ = read_lef(arguments.lef)
if arguments.master not in sizes:
    print(f"channels: FAIL no abstract gives the size of {arguments.master}")
    sys.exit(1)
width, height = sizes[arguments.master]
die, rows, components, pins = read_def(arguments.layout)

# SLICES BY COLUMN
slices = {}
for name, (master, x, y, orient) in components.items():
    if master == arguments.master:
        slices[name] = (x, y, width if orient in ROTATED else height)
unplaced = sorted(name for name, place in slices.items() if place[0] is None)
for name in unplaced:
    faults.append(f"{name} is not placed")
placed = {name: place for name, place in slices.items() if place[0] is not None}
if len(slices) != arguments.slices:
    faults.append(f"{len(slices)} instances of {arguments.master}, expected {arguments.slices}")
columns = {}
for name, (x, y, tall) in placed.items():
    columns.setdefault(round(x, 3), []).append((y, tall, name))
if placed and len(columns) != arguments.columns:
    faults.append(f"slices stand in {len(columns)} columns, expected {arguments.columns}")

# CHANNELS
# A channel is the gap between one slice's north edge and the south edge of the next slice up its column
lines = [f"{'column x':>10} {'between':<20} {'channel':>10}"]
widest = None
for x in sorted(columns):
    stack = sorted(columns[x])
    for (lower_y, lower_height, lower), (upper_y, upper_height, upper) in zip(stack, stack[1:]):
        channel = upper_y - (lower_y + lower_height)
        widest = channel if widest is None else max(widest, channel)
        lines.append(f"{x:10.3f} {lower + ' ' + upper:<20} {channel:7.2f} um")
        if channel < 0:
            faults.append(f"channel between {lower} and {upper} is {channel:.2f} um: the slices overlap")
        elif channel > arguments.limit_um + 1e-6:
            faults.append(f"channel between {lower} and {upper} is {channel:.2f} um, over {arguments.limit_um:g} um")
if widest is None:
    faults.append("no channel between slices found")
else:
    lines.append(f"widest channel {widest:.2f} um, limit {arguments.limit_um:g} um, slice {width:.3f} x {height:.3f} um, "
                 f"{len(placed)} slices in {len(columns)} columns of {arguments.layout}")
lines += [f"FAIL {fault}" for fault in faults]
lines.append(f"channels: {'FAIL' if faults else 'pass'}")

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if arguments.report:
    with open(arguments.report, "w") as stream:
        stream.write(text)
sys.exit(1 if faults else 0)
