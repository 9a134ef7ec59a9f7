import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class LayoutError(Exception):
    pass


def fail(script, message):
    print(f"{script}: FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Macro sizes, and the preferred direction of each routing layer."""
    sizes, directions = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        macro = layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, layer = words[1], None
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise LayoutError(f"no {name} section")
    return match.group(2)


def read_def(path, sections=("COMPONENTS",)):
    """Die, rows, tracks and the asked sections of a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units_match or not die_match:
        raise LayoutError(f"{path} has no UNITS or DIEAREA line")
    units = float(units_match.group(1))
    layout = {"die": tuple(int(value) / units for value in die_match.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))
    layout["rows"] = rows

    # Repeated statements of one layer are one set of tracks, so they are counted once
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), set()).add((int(start), int(step)))
    layout["pitch"] = {key: 1.0 / sum(units / step for start, step in found) for key, found in tracks.items()}

    if "COMPONENTS" in sections:
        components = []
        for statement in section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise LayoutError(f"component {words[1]} is not placed")
            components.append((words[1], words[2], int(place.group(1)) / units, int(place.group(2)) / units,
                               place.group(3)))
        if not components:
            raise LayoutError("the COMPONENTS section is empty")
        layout["components"] = components

    if "SPECIALNETS" in sections:
        layout["special"] = read_routes(section(text, "SPECIALNETS"), units, special=True)
    if "NETS" in sections:
        layout["nets"] = read_routes(section(text, "NETS"), units, special=False)
    return layout


def read_routes(body, units, special):
    """Straight wire pieces of each net as (net, layer, width, x0, y0, x1, y1); vias and patches are left out."""
    pieces = []
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
            fields = part.split()
            if not fields:
                continue
            layer = fields[0]
            width = 0.0
            if special and len(fields) > 1 and re.fullmatch(r"\d+", fields[1]):
                width = int(fields[1]) / units
            path = part.split("RECT")[0].split("VIRTUAL")[0]
            previous = None
            for x_text, y_text in POINT.findall(path):
                x = previous[0] if x_text == "*" else int(x_text) / units
                y = previous[1] if y_text == "*" else int(y_text) / units
                if previous is not None and (x, y) != previous:
                    pieces.append((net, layer, width, previous[0], previous[1], x, y))
                previous = (x, y)
            if special:
                for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
                    x0, y0, x1, y1 = (int(value) / units for value in rect.groups()[1:])
                    pieces.append((net, rect.group(1), -1.0, x0, y0, x1, y1))
    return pieces


def overlap(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


def rect_in_box(rect, box):
    return overlap(rect[0], rect[2], box[0], box[2]) * overlap(rect[1], rect[3], box[1], box[3])


def union_area(rects, box):
    """Area of the union of rectangles inside a box."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def placed_box(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise LayoutError(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
