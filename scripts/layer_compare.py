#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter

import klayout.db as db

# Metal and via layers by the kit's own names. V0 and the local interconnect belong to the cells.
ROUTING = re.compile(r"^(M\d+|V[1-9]\d*) ")


def layer_names(path):
    text = open(path).read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@\d+</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"layers: {path} names no layer")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"layers: {path} has {len(layout.top_cells())} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, layers


# SHAPE DIGEST
# Each cell's digest on a layer covers its own shapes and, for every instance, the child's digest and the
# placement, so equal digests mean equal geometry and a layer whose digests differ is compared by XOR
def digests(layout, layers):
    found = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        instances = []
        for instance in cell.each_inst():
            placement = str(instance.cplx_trans)
            if instance.is_regular_array():
                placement += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
            instances.append((instance.cell_index, placement))
        for key, index in layers.items():
            items = [shape.to_s() for shape in cell.shapes(index).each()]
            for child, placement in instances:
                digest = found.get((child, key))
                if digest:
                    items.append(f"{digest} {placement}")
            if items:
                items.sort()
                found[(cell_index, key)] = hashlib.sha256("\n".join(items).encode()).hexdigest()
    top = layout.top_cell().cell_index()
    return {key: found.get((top, key)) for key in layers}


# XOR
# Flat, in tiles, over both layouts; labels are compared as text and position
def shapes_of(layout, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(layers[key]))


def xor(new, base, key, threads):
    processor = db.TilingProcessor()
    processor.input("new", shapes_of(*new, key))
    processor.input("base", shapes_of(*base, key))
    processor.dbu = new[0].dbu
    processor.tile_size(50.0, 50.0)
    processor.threads = threads
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, new ^ base)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    return result.merged()


def labels_of(layout, layers, key):
    if key not in layers:
        return Counter()
    shapes = layout.top_cell().begin_shapes_rec(layers[key])
    shapes.shape_flags = db.Shapes.STexts
    labels = Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels[(text.string, text.x, text.y)] += 1
        shapes.next()
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("base")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    new = read(args.new)
    base = read(args.base)
    lines = []
    faults = 0
    if new[0].dbu != base[0].dbu:
        lines.append(f"  FAIL database unit {new[0].dbu} um, the base has {base[0].dbu} um")
        faults += 1
    if new[0].top_cell().name != base[0].top_cell().name:
        lines.append(f"  FAIL top cell {new[0].top_cell().name}, the base has {base[0].top_cell().name}")
        faults += 1
    dbu = new[0].dbu

    new_digests = digests(*new)
    base_digests = digests(*base)
    keys = sorted(set(new[1]) | set(base[1]))
    differ = []
    for key in keys:
        if new_digests.get(key) == base_digests.get(key):
            continue
        name = names.get(key, "unnamed")
        routing = bool(ROUTING.match(name))
        region = xor(new, base, key, args.threads)
        new_labels = labels_of(*new, key)
        base_labels = labels_of(*base, key)
        changed_labels = sum(((new_labels - base_labels) + (base_labels - new_labels)).values())
        if region.is_empty() and not changed_labels:
            lines.append(f"  {name} ({key[0]}/{key[1]}): other shapes or cells, same geometry")
            continue
        differ.append(key)
        parts = []
        if not region.is_empty():
            box = region.bbox()
            parts.append(f"{region.count()} shape{'s' if region.count() != 1 else ''}, {region.area() * dbu * dbu:.3f} um2, within "
                         f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})")
        if changed_labels:
            parts.append(f"{changed_labels} label{'s' if changed_labels != 1 else ''}")
        line = f"{name} ({key[0]}/{key[1]}): {', '.join(parts)}"
        if routing:
            lines.append(f"  {line}")
        else:
            lines.append(f"  FAIL {line}, not a metal or via layer")
            faults += 1

    bases = [key for key in differ if not ROUTING.match(names.get(key, "unnamed"))]
    verdict = "none differs" if not differ else (f"{len(bases)} of them off the metal and via layers" if bases else "all metal or via")
    summary = (f"layers: {args.new} against {args.base}, {len(keys)} layers, {len(differ)} differ "
               f"({' '.join(f'{key[0]}/{key[1]}' for key in differ) or '-'}), {verdict}")
    with open(args.report, "a") as stream:
        for line in [summary] + lines:
            print(line)
            stream.write(line + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
