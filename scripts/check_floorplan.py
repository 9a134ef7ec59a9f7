#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets of the specification."""
import argparse
import re
import sys

TOP_ROUTING_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# The released window around the target, for a configuration whose settings give none
PLACED_BELOW_TARGET = 0.08
PLACED_ABOVE_TARGET = 0.02
CHAINS = 4
RAMS = 2
CLOCK_OFF_MIDDLE_UM = 2.0
MIRRORED = {"N": False, "FN": True, "S": True, "FS": False}


def read_settings(paths):
    """Settings of a configuration: the released setup, then a derivative's own file, later files overriding."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def utilization_window(settings):
    """Target utilization and the window around it, as fractions: target, lowest, highest."""
    target = float(settings["target_utilization"])
    below, above = PLACED_BELOW_TARGET, PLACED_ABOVE_TARGET
    if "utilization_window" in settings:
        below, above = (float(value) for value in settings["utilization_window"].split())
    return target, target - below, target + above


def read_lef(paths):
    """Sizes of all macros, and the x centres of the signal pin shapes of each."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        signal = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, signal = words[1], True
            elif words[0] == "USE" and pin:
                signal = words[1] not in ("POWER", "GROUND")
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and signal:
                pins[macro].append(((float(words[1]) + float(words[3])) / 2, 0.0))
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        pins[name] = {"layers": layers, "at": location, "special": "+ SPECIAL" in rest}
    return die, rows, components, pins


def top_layer(span):
    return span.split("-")[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", action="append", required=True, help="given again for a derivative's settings")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    faults = []
    settings = read_settings(arguments.settings)
    sizes, macro_pins = read_lef(arguments.lef)
    die, rows, components, pins = read_def(arguments.layout)
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    halo = float(settings["ram_halo"])

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        if LAYERS.index(top_layer(settings[key])) > LAYERS.index(TOP_ROUTING_LAYER):
            faults.append("routing layer: %s reaches %s, above %s" % (key, top_layer(settings[key]), TOP_ROUTING_LAYER))
    if settings["power_pin_layer"] != TOP_ROUTING_LAYER:
        faults.append("routing layer: power pins on %s, not %s" % (settings["power_pin_layer"], TOP_ROUTING_LAYER))
    for name, pin in pins.items():
        for layer in pin["layers"]:
            if LAYERS.index(layer) > LAYERS.index(TOP_ROUTING_LAYER):
                faults.append("routing layer: pin %s on %s" % (name, layer))
        if pin["special"] and set(pin["layers"]) != {TOP_ROUTING_LAYER}:
            faults.append("routing layer: supply pin %s on %s" % (name, " ".join(sorted(set(pin["layers"])))))

    # macros
    rams = sorted((name, value) for name, value in components.items() if value[0] in macro_pins and value[0].startswith("fakeram"))
    if len(rams) != RAMS:
        faults.append("macro: %d SRAMs, expected %d" % (len(rams), RAMS))
    boxes = []
    for name, (master, x, y, orient) in rams:
        if x is None:
            faults.append("macro: %s is not placed" % name)
            continue
        width, height = sizes[master]
        boxes.append((name, x, y, x + width, y + height))
        xs = [pin[0] for pin in macro_pins[master]]
        pins_west = max(xs) < width / 2 if xs else True
        if MIRRORED.get(orient, True):
            pins_west = not pins_west
        if orient not in MIRRORED or not pins_west:
            faults.append("macro orientation: %s is %s, its pins do not face west into the logic" % (name, orient))
        if abs(core[2] - (x + width)) > 0.1:
            faults.append("macro position: %s ends at x %.3f, not on the spine edge of the core at %.3f" % (name, x + width, core[2]))
        if x < core[0] or y < core[1] or y + height > core[3]:
            faults.append("macro position: %s lies outside the core" % name)
    boxes.sort(key=lambda box: box[2])
    for lower, upper in zip(boxes, boxes[1:]):
        if not -0.001 < upper[2] - lower[4] <= float(settings["ram_gap"]) + 0.001 or abs(lower[1] - upper[1]) > 0.01:
            faults.append("macro position: %s and %s are not stacked" % (lower[0], upper[0]))

    # keep-outs
    for name, left, bottom, right, top in boxes:
        zone = (left - halo, bottom - halo, right + halo, top + halo)
        for row_x, row_y, row_width in rows:
            if row_x < zone[2] - 0.001 and row_x + row_width > zone[0] + 0.001 and zone[1] + 0.001 < row_y < zone[3] - 0.001:
                faults.append("keep-out: a row at y %.3f enters the halo of %s" % (row_y, name))
                break
        for other, (master, x, y, orient) in components.items():
            if x is None or master not in sizes or other == name or master.startswith("fakeram"):
                continue
            width, height = sizes[master]
            if x < zone[2] - 0.001 and x + width > zone[0] + 0.001 and y < zone[3] - 0.001 and y + height > zone[1] + 0.001:
                faults.append("keep-out: %s stands in the halo of %s" % (other, name))
                break

    # utilization
    cell_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP") or master not in sizes:
            continue
        width, height = sizes[master]
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    target, low, high = utilization_window(settings)
    if not low <= utilization <= high:
        faults.append("utilization: %.1f%% of the core, outside %.0f%% to %.0f%% before routing" % (100 * utilization, 100 * low, 100 * high))
    if abs((core[3] - core[1]) / (core[2] - core[0]) - float(settings["aspect_ratio"])) > 0.05:
        faults.append("outline: core of %.2f x %.2f um is not 1:%s" % (core[2] - core[0], core[3] - core[1], settings["aspect_ratio"]))

    # pin sides
    outer = settings["outer_ports"].split()
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            faults.append("pin side: %s is not placed" % name)
            continue
        x, y = pin["at"]
        wanted = "left" if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name) for pattern in outer) else "right"
        edge = die[0] if wanted == "left" else die[2]
        if abs(x - edge) > 0.5:
            faults.append("pin side: %s at x %.3f is not on the %s edge" % (name, x, wanted))
    clock = pins.get(settings["clock_port"])
    if clock and clock["at"] and abs(clock["at"][1] - (die[1] + die[3]) / 2) > CLOCK_OFF_MIDDLE_UM:
        faults.append("pin side: %s at y %.3f is not at mid-height" % (settings["clock_port"], clock["at"][1]))

    # scan chains
    chains = [line.split() for line in open(arguments.chains) if line.startswith("chain ")]
    lengths = [int(chain[4]) for chain in chains]
    if int(settings["scan_chains"]) != CHAINS or len(chains) != CHAINS:
        faults.append("scan chains: %d stitched and %s set, expected %d" % (len(chains), settings["scan_chains"], CHAINS))
    if lengths and (min(lengths) == 0 or max(lengths) - min(lengths) > 1):
        faults.append("scan chains: lengths %s are not balanced" % lengths)

    print("floorplan: core %.2f x %.2f um, utilization %.1f%%, %d SRAMs, %d pins, chains %s" % (
        core[2] - core[0], core[3] - core[1], 100 * utilization, len(rams), len(pins), lengths))
    for fault in faults:
        print("FAULT " + fault)
    print("floorplan check: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
