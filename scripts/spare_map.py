#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

CORNERS = ("ss", "ff")


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))


def placed_spares(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare map: {path} has no COMPONENTS section")
    placed = {}
    for name, master, x, y in re.findall(r"^\s*- (spare_\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                                         section.group(1), re.M):
        placed[name] = (master, int(x) / units, int(y) / units)
    return placed


# NETLIST
# Every instance's pins and nets, and the instances on each net
def connections(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    loads = defaultdict(set)
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pairs = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", pins))
        instances[name] = (master, pairs)
        for net in pairs.values():
            loads[net].add(name)
    return instances, loads


# A gate or flop is free while every pin is on its cluster's tie nets, or the flop's clock on its clock net;
# a tie cell is used when its net reaches anything but the cluster's free spares
def states(spares, instances, loads):
    found = {}
    for row in spares:
        name = row["instance"]
        if "_tie_" in name or name not in instances:
            continue
        ties = {f"spare_{cluster_of(name)}_high", f"spare_{cluster_of(name)}_low"}
        pins = instances[name][1]
        used = any(net not in ties and not (pin == "CLK" and net == row["clock_net"]) for pin, net in pins.items())
        found[name] = "used" if used else "free"
    for row in spares:
        name = row["instance"]
        if "_tie_" not in name or name not in instances:
            continue
        used = False
        for net in instances[name][1].values():
            used |= any(other != name and found.get(other) != "free" for other in loads[net])
        found[name] = "used" if used else "free"
    return found


def cluster_of(name):
    return name.split("_")[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's map")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", nargs=2, required=True, metavar=("SS", "FF"), help="spare flop arrivals from the timer")
    parser.add_argument("--used", help="the spares that an ECO took, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    spares = read_table(args.spares)
    placed = placed_spares(args.def_file)
    instances, loads = connections(args.netlist)
    faults = []

    # PLACEMENT
    names = {row["instance"] for row in spares}
    for row in spares:
        name = row["instance"]
        if name not in placed:
            faults.append(f"{name}: not in {args.def_file}")
            continue
        master, x, y = placed[name]
        if master != row["type"]:
            faults.append(f"{name}: {master}, the spare map has {row['type']}")
        if abs(x - float(row["x_um"])) > 0.0005 or abs(y - float(row["y_um"])) > 0.0005:
            faults.append(f"{name}: at ({x:.3f}, {y:.3f}) um, the spare map has ({row['x_um']}, {row['y_um']})")
        if name not in instances:
            faults.append(f"{name}: not in {args.netlist}")
    for name in sorted(set(placed) - names):
        faults.append(f"{name}: placed, but not in the spare map")

    # CLOCKS
    arrivals = {}
    sinks = {}
    for corner, path in zip(CORNERS, args.clocks):
        with open(path) as stream:
            for line in stream:
                if line.startswith("# sinks"):
                    count, low, high = re.match(r"# sinks (\d+) late from (\S+) to (\S+)", line).groups()
                    sinks[corner] = (int(count), float(low), float(high))
                    continue
                name, net, late, _, _, neighbour_late, _ = line.rstrip("\n").split("\t")
                arrivals[(name, corner)] = (net, late, neighbour_late)
    for row in spares:
        if row["clock_net"] == "-":
            continue
        name = row["instance"]
        netlist_net = instances.get(name, ("", {}))[1].get("CLK", "-")
        if netlist_net != row["clock_net"]:
            faults.append(f"{name}: clock pin on {netlist_net} in the netlist, the spare map has {row['clock_net']}")
        for corner in CORNERS:
            net, late, _ = arrivals.get((name, corner), ("-", "-", "-"))
            if late == "-":
                faults.append(f"{name}: no clock arrival at {corner.upper()}")
            elif net != row["clock_net"]:
                faults.append(f"{name}: clock pin on {net} in the timer at {corner.upper()}, the spare map has {row['clock_net']}")

    # USE
    found = states(spares, instances, loads)
    listed = {}
    if args.used:
        for row in read_table(args.used):
            listed[row["instance"]] = row
    types = {row["instance"]: row["type"] for row in spares}
    for name in sorted(listed):
        if name not in names:
            faults.append(f"{name}: listed as used, but not a spare")
            continue
        if listed[name].get("function", types[name]) != types[name]:
            faults.append(f"{name}: listed as used as {listed[name]['function']}, but it is {types[name]}")
        if found.get(name) != "used":
            faults.append(f"{name}: listed as used, but every pin is still on its cluster's tie nets")
    for name, state in sorted(found.items()):
        if state == "used" and "_tie_" not in name and name not in listed:
            faults.append(f"{name}: connected to logic, but {'not listed as used' if args.used else 'the spares of this level are all free'}")

    # MAP
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/spare_map.py from the spare stage's map, the final layout and netlist, and the timer's "
                     f"late clock arrivals in ps from the sign-off parasitics\n")
        stream.write("instance\ttype\tfunction\tx_um\ty_um\tcluster\tclock_net\tarrival_ss_ps\tarrival_ff_ps\tstate\n")
        for row in spares:
            name = row["instance"]
            late = [arrivals.get((name, corner), ("-", "-", "-"))[1] for corner in CORNERS] if row["clock_net"] != "-" else ["-", "-"]
            function = name.split("_", 2)[2]
            stream.write("\t".join([name, row["type"], function, row["x_um"], row["y_um"], row["cluster"], row["clock_net"]]
                                   + late + [found.get(name, "-")]) + "\n")

    # REPORT
    counts = defaultdict(lambda: [0, 0])
    for row in spares:
        counts[row["type"]][0 if found.get(row["instance"]) == "used" else 1] += 1
    flops = [row for row in spares if row["clock_net"] != "-"]
    used = sum(count[0] for count in counts.values())
    lines = [f"{args.level}: {len(spares)} spares in {len({cluster_of(row['instance']) for row in spares})} clusters, "
             f"{len(flops)} of them flops; {used} used, {len(spares) - used} free ({args.out})"]
    lines.append(f"  {'type':<24}{'count':>6}{'used':>6}{'free':>6}")
    for master in sorted(counts):
        lines.append(f"  {master:<24}{sum(counts[master]):>6}{counts[master][0]:>6}{counts[master][1]:>6}")
    for corner in CORNERS:
        times = [(float(late), float(neighbour)) for _, late, neighbour in
                 (arrivals.get((row["instance"], corner), ("-", "-", "-")) for row in flops) if "-" not in (late, neighbour)]
        if not times or corner not in sinks:
            continue
        apart = max(abs(late - neighbour) for late, neighbour in times)
        count, low, high = sinks[corner]
        lines.append(f"  spare flops at {corner.upper()}: late clock arrival {min(t[0] for t in times):.2f} to "
                     f"{max(t[0] for t in times):.2f} ps, at most {apart:.2f} ps from the named neighbour; "
                     f"the other {count} clock sinks {low:.2f} to {high:.2f} ps")
    lines.extend(f"  FAIL {fault}" for fault in faults)
    with open(args.report, "a") as stream:
        for line in lines:
            print(line)
            stream.write(line + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
