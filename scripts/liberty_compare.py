#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
KINDS = {
    "max_clock_tree_path": "clock tree path",
    "min_clock_tree_path": "clock tree path",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "min_pulse_width": "pulse width and period",
    "minimum_period": "pulse width and period",
}


# PARSER
# A group is (type, arguments, attributes, groups); complex attributes keep their argument lists
def parse(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    position = 0

    def statements():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = statements()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes.setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                sys.exit(f"liberty: {path}: cannot read the statement {name} {tokens[position]}")
        return attributes, groups

    _, groups = statements()
    if len(groups) != 1 or groups[0][0] != "library":
        sys.exit(f"liberty: {path} holds no single library")
    return groups[0]


def numbers(arguments):
    return [[float(value) for value in row.split(",")] for row in arguments]


# ARCS
# An arc is a pin's timing group, known by its attributes other than the tables; each table keeps its indices
def arcs_of(library):
    _, _, _, groups = library
    templates = {}
    for kind, arguments, attributes, _ in groups:
        if kind == "lu_table_template":
            templates[arguments[0]] = [numbers(attributes[index])[0] for index in ("index_1", "index_2") if index in attributes]
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit("liberty: the model must hold exactly one cell")
    pins, arcs = {}, {}

    def walk(groups):
        for kind, arguments, attributes, inner in groups:
            if kind == "bus":
                walk(inner)
            if kind != "pin":
                continue
            pin = arguments[0]
            pins[pin] = (attributes.get("direction"), float(attributes.get("capacitance", "nan")), attributes.get("clock") == "true")
            for timing_kind, _, timing, tables in inner:
                if timing_kind != "timing":
                    continue
                key = (pin,) + tuple(sorted((name, value) for name, value in timing.items() if isinstance(value, str)))
                if key in arcs:
                    sys.exit(f"liberty: two timing groups of {pin} with the same attributes")
                arcs[key] = {}
                for table, template, table_attributes, _ in tables:
                    if table not in TABLES:
                        continue
                    values = numbers(table_attributes["values"])
                    indices = [numbers(table_attributes[index])[0] for index in ("index_1", "index_2") if index in table_attributes]
                    if not indices and template[0] != "scalar":
                        indices = templates[template[0]]
                    arcs[key][table] = (indices, values)

    walk(cells[0][3])
    return cells[0][2], pins, arcs


# INTERPOLATION
# The newer table is read at the older table's index points, linearly between its own and beyond its ends
def along(points, value):
    if len(points) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
    return at, at + 1, (value - points[at]) / (points[at + 1] - points[at])


def lookup(table, x, y):
    indices, values = table
    if not indices:
        return values[0][0]
    if len(indices) == 1:
        low, high, share = along(indices[0], x)
        row = values[0]
        return row[low] + share * (row[high] - row[low])
    low, high, share = along(indices[0], x)
    left, right, part = along(indices[1], y)
    near = values[low][left] + part * (values[low][right] - values[low][left])
    far = values[high][left] + part * (values[high][right] - values[high][left])
    return near + share * (far - near)


def difference(new, old):
    indices, values = old
    worst = (0.0, None)
    if not indices:
        points = [((), values[0][0])]
    elif len(indices) == 1:
        points = [((x,), values[0][i]) for i, x in enumerate(indices[0])]
    else:
        points = [((x, y), values[i][j]) for i, x in enumerate(indices[0]) for j, y in enumerate(indices[1])]
    for point, value in points:
        change = lookup(new, *(point + (0.0, 0.0))[:2]) - value
        if abs(change) > abs(worst[0]):
            worst = (change, point)
    return worst


def arc_name(key):
    attributes = dict(key[1:])
    side = " early" if "sdf_cond" in attributes else ""
    related = f" from {attributes['related_pin']}" if "related_pin" in attributes else ""
    return f"{key[0]} {attributes.get('timing_type', 'combinational')}{side}{related}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("old")
    parser.add_argument("--report", required=True)
    parser.add_argument("--largest", type=int, default=5, help="arcs listed with the largest differences")
    parser.add_argument("--port-limit", type=float, help="largest difference allowed on an arc of a pin other than a clock")
    parser.add_argument("--differences", help="file that lists every table that differs, largest first")
    args = parser.parse_args()

    new_library, old_library = parse(args.new), parse(args.old)
    unit = new_library[2].get("time_unit", "").lstrip("1")
    if unit != old_library[2].get("time_unit", "").lstrip("1"):
        sys.exit(f"liberty: {args.new} and {args.old} have other time units")
    new_cell, new_pins, new_arcs = arcs_of(new_library)
    old_cell, old_pins, old_arcs = arcs_of(old_library)

    # STRUCTURE
    faults = []
    for pin in sorted(set(new_pins) | set(old_pins)):
        if pin not in new_pins or pin not in old_pins:
            faults.append(f"pin {pin}: {'missing' if pin not in new_pins else 'not in the earlier model'}")
        elif new_pins[pin][0] != old_pins[pin][0]:
            faults.append(f"pin {pin}: {new_pins[pin][0]}, earlier {old_pins[pin][0]}")
    for key in sorted(set(new_arcs) | set(old_arcs)):
        if key not in new_arcs or key not in old_arcs:
            faults.append(f"arc {arc_name(key)}: {'missing' if key not in new_arcs else 'not in the earlier model'}")
        elif set(new_arcs[key]) != set(old_arcs[key]):
            faults.append(f"arc {arc_name(key)}: tables {' '.join(sorted(new_arcs[key]))}, earlier {' '.join(sorted(old_arcs[key]))}")

    # VALUES
    changes = []
    for key in sorted(set(new_arcs) & set(old_arcs)):
        for table in sorted(set(new_arcs[key]) & set(old_arcs[key])):
            change, point = difference(new_arcs[key][table], old_arcs[key][table])
            changes.append((change, key, table, point))
    kinds = {}
    for change in changes:
        kind = KINDS.get(dict(change[1][1:]).get("timing_type"), "other")
        if kind not in kinds or abs(change[0]) > abs(kinds[kind][0]):
            kinds[kind] = change
    capacitance = max(((new_pins[pin][1] - old_pins[pin][1], pin) for pin in sorted(set(new_pins) & set(old_pins))
                       if new_pins[pin][0] == "input"), key=lambda item: abs(item[0]))

    def described(change):
        value, key, table, point = change
        at = f" at ({', '.join(f'{index:g}' for index in point)})" if point else ""
        return f"{value if abs(value) >= 0.005 else 0.0:+.2f} {unit}, {arc_name(key)}, {table}{at}"

    lines = [f"{args.new} against {args.old}: {len(new_pins)} pins, {len(set(new_arcs) & set(old_arcs))} arcs in both, "
             f"{len(changes)} tables compared, {len(faults)} differences of pins or arcs"]
    for kind in sorted(kinds, key=lambda kind: -abs(kinds[kind][0])):
        lines.append(f"  largest {kind}: {described(kinds[kind])}")
    lines.append(f"  largest input capacitance: {capacitance[0]:+.4f} fF at {capacitance[1]}; "
                 f"area {float(new_cell.get('area', 'nan')):.3f} um2, earlier {float(old_cell.get('area', 'nan')):.3f} um2")
    changes.sort(key=lambda change: -abs(change[0]))

    # PORT ARCS
    # Setup, hold and clock to output at the data ports. Output transitions and the clock pins' own arcs
    # (insertion, pulse width and period) are listed but not limited.
    ports = [change for change in changes if not new_pins[change[1][0]][2] and change[2] in DELAYS]
    if args.port_limit is not None or args.differences:
        if not ports:
            faults.append("no delay or constraint table of a data port")
        else:
            limit = f"limit {args.port_limit:g} {unit}" if args.port_limit is not None else "no limit"
            lines.append(f"  largest port arc: {described(ports[0])}; {limit} on {len(ports)} delay and constraint tables")
    if args.port_limit is not None:
        for value, key, table, _ in ports:
            if abs(value) > args.port_limit:
                faults.append(f"port arc {arc_name(key)}, {table}: {value:+.2f} {unit}, over the limit of {args.port_limit:g} {unit}")

    # EVERY DIFFERENCE
    if args.differences:
        listed = [change for change in changes if abs(change[0]) >= 0.005]
        with open(args.differences, "w") as stream:
            stream.write(f"# Generated by scripts/liberty_compare.py: every table of {args.new} that differs from {args.old}, "
                         f"largest first, at the earlier table's index points\n")
            for change in listed:
                stream.write(f"{'clock' if new_pins[change[1][0]][2] else 'port'}\t{described(change)}\n")
        lines.append(f"  {len(listed)} of {len(changes)} tables differ by 0.01 {unit} or more, each listed in {args.differences}")
    for change in changes[:args.largest]:
        lines.append(f"    {described(change)}")
    lines.extend(f"  FAIL {fault}" for fault in faults)
    with open(args.report, "a") as stream:
        for line in lines:
            print(line)
            stream.write(line + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
