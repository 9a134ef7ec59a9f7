#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_def import LayoutError, fail, overlap, placed_box, read_def, read_lef, rect_in_box  # noqa: E402

SCRIPT = "measure_top_channels"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]
KINDS = ["clock", "spare", "tap", "fill", "repeater", "logic"]
CLOCK_NAME = re.compile(r"^(clock_trunk_|clkbuf_|clkload|clk_)")
REPEATER_NAME = re.compile(r"^(rebuffer|load_slew|hold|input|output|split|wire)\d*")


def kind_of(name, master):
    if CLOCK_NAME.match(name) or master.startswith("ICG"):
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if REPEATER_NAME.match(name) or master.startswith(("BUF", "INV")):
        return "repeater"
    return "logic"


parser = argparse.ArgumentParser(description="cells, straps and routes in the top's channels, strips and spine")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True, help="kit and slice LEFs, the technology LEF first")
parser.add_argument("--slice-master", default="spu_slice")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

try:
    sizes, directions = read_lef(arguments.lef)
    layout = read_def(arguments.layout, sections=("COMPONENTS", "SPECIALNETS", "NETS"))
    slices = [placed_box(c, sizes) for c in layout["components"] if c[1] == arguments.slice_master]
    if not slices:
        raise LayoutError(f"no instance of {arguments.slice_master}")
    for layer in SIGNAL_LAYERS[1:]:
        if layer not in directions:
            raise LayoutError(f"no LEF gives the direction of {layer}")
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        if (layer, axis) not in layout["pitch"]:
            raise LayoutError(f"no {axis} tracks on {layer}")
    if not layout["nets"]:
        raise LayoutError("no routed signal wire")
except LayoutError as error:
    fail(SCRIPT, f"{arguments.layout}: {error}")

# REGIONS
# The columns and the rows of slices come from the placed slices, so the regions follow any outline
die = layout["die"]
west_column = (min(s[0] for s in slices), max(s[2] for s in slices if s[0] < die[2] / 2))
east_column = (min(s[0] for s in slices if s[0] > die[2] / 2), max(s[2] for s in slices))
bands = sorted({(s[1], s[3]) for s in slices})
regions = []
for number, (lower, upper) in enumerate(zip(bands, bands[1:]), start=1):
    if upper[0] - lower[1] <= 0:
        fail(SCRIPT, f"rows of slices at {lower[1]:.2f} and {upper[0]:.2f} um leave no channel")
    regions.append((f"channel {number} west", (west_column[0], lower[1], west_column[1], upper[0])))
    regions.append((f"channel {number} east", (east_column[0], lower[1], east_column[1], upper[0])))
regions.append(("west strip", (die[0], die[1], west_column[0], die[3])))
regions.append(("east strip", (east_column[1], die[1], die[2], die[3])))
regions.append(("spine", (west_column[1], die[1], east_column[0], die[3])))
spine = regions[-1][1]
heights = sorted({edge for band in bands for edge in band} | {die[1], die[3]})
for lower, upper in zip(heights, heights[1:]):
    regions.append((f"spine {lower:.2f}-{upper:.2f}", (spine[0], lower, spine[2], upper)))


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# CELLS
cells = {name: defaultdict(lambda: [0, 0.0]) for name, box in regions}
for component in layout["components"]:
    if component[1] == arguments.slice_master:
        continue
    box = placed_box(component, sizes)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    kind = kind_of(component[0], component[1])
    for name, region in regions:
        if inside(*centre, region):
            cells[name][kind][0] += 1
            cells[name][kind][1] += (box[2] - box[0]) * (box[3] - box[1])

# STRAPS
straps = {name: defaultdict(lambda: [0, 0.0]) for name, box in regions}
for net, layer, width, x0, y0, x1, y1 in layout["special"]:
    if width < 0:
        rect = (x0, y0, x1, y1)
    elif width > 0:
        rect = (min(x0, x1) - width / 2 * (x0 == x1), min(y0, y1) - width / 2 * (y0 == y1),
                max(x0, x1) + width / 2 * (x0 == x1), max(y0, y1) + width / 2 * (y0 == y1))
    else:
        continue
    for name, region in regions:
        area = rect_in_box(rect, region)
        if area > 0:
            straps[name][layer][0] += 1
            straps[name][layer][1] += area

# SIGNAL ROUTES
wire = {name: defaultdict(float) for name, box in regions}
nets = {name: set() for name, box in regions}
crossing = {name: set() for name, box in regions}
for net, layer, width, x0, y0, x1, y1 in layout["nets"]:
    for name, region in regions:
        if x0 == x1:
            length = overlap(min(y0, y1), max(y0, y1), region[1], region[3]) if region[0] <= x0 < region[2] else 0.0
            spans = min(y0, y1) <= region[1] and max(y0, y1) >= region[3]
        else:
            length = overlap(min(x0, x1), max(x0, x1), region[0], region[2]) if region[1] <= y0 < region[3] else 0.0
            spans = False
        if length > 0:
            wire[name][layer] += length
            nets[name].add(net)
            if spans and name.startswith("channel"):
                crossing[name].add(net)

# REPORT
lines = [f"layout {arguments.layout}", f"die {die[2]:.3f} x {die[3]:.3f} um, {len(slices)} slices", ""]
lines.append(f"{'region':<22} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'area um2':>9}")
for name, box in regions:
    lines.append(f"{name:<22} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f} "
                 f"{(box[2] - box[0]) * (box[3] - box[1]):9.1f}")

lines += ["", "cells by kind (count / um2), by the cell's centre"]
lines.append(f"{'region':<22} " + " ".join(f"{kind:>14}" for kind in KINDS))
for name, box in regions:
    lines.append(f"{name:<22} " + " ".join(f"{cells[name][kind][0]:6d} {cells[name][kind][1]:7.1f}" for kind in KINDS))

lines += ["", "power shapes over each region (shapes / % of the region's area covered)"]
lines.append(f"{'region':<22} " + " ".join(f"{layer:>12}" for layer in POWER_LAYERS))
for name, box in regions:
    area = (box[2] - box[0]) * (box[3] - box[1])
    lines.append(f"{name:<22} " + " ".join(
        f"{straps[name][layer][0]:5d} {100.0 * straps[name][layer][1] / area:5.1f}%" for layer in POWER_LAYERS))

# Capacity is the region's track length on each layer's own direction; straps on that layer take their share
lines += ["", "signal wire by layer: routed um / track um less straps = use %"]
lines.append(f"{'region':<22} {'nets':>6} {'across':>6} " + " ".join(f"{layer:>21}" for layer in SIGNAL_LAYERS[1:]))
for name, box in regions:
    area = (box[2] - box[0]) * (box[3] - box[1])
    fields = []
    for layer in SIGNAL_LAYERS[1:]:
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        capacity = (area - straps[name][layer][1]) / layout["pitch"][(layer, axis)]
        fields.append(f"{wire[name][layer]:7.0f} {capacity:8.0f} {100.0 * wire[name][layer] / capacity:4.1f}")
    lines.append(f"{name:<22} {len(nets[name]):6d} {len(crossing[name]):6d} " + " ".join(fields))
if wire[regions[0][0]]["M1"] > 0:
    lines.append("note: M1 wire is counted with no capacity, since the kit keeps M1 for the cells' pins")

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
