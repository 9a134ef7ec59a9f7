#!/usr/bin/env python3
"""Draws a top layout's blocks, spare cells and chosen nets into a PNG, from its DEF.

Blocks are grey, free spare cells green, spare flops blue, spares in use red, and the wires of the chosen
nets orange. The picture is drawn here, so that it shows the spares alone and not every routed net.

Usage: draw_spares.py DEF SPARES.tsv OUT.png [--used USED.tsv] [--nets NETS.txt] [--area X0 Y0 X1 Y1] [--scale PX_PER_UM]
"""
import argparse
import re
import struct
import zlib

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
BLOCK = (176, 190, 204)
FREE = (40, 160, 60)
FLOP = (40, 90, 220)
USED = (220, 30, 30)
WIRE = (245, 140, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_def(path, wanted_nets):
    units = 1000.0
    die = None
    blocks = []
    wires = []
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+spu_slice\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    blocks.append((float(match.group(2)) / units, float(match.group(3)) / units))
            elif section == "nets":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net in wanted_nets:
                    for points in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line):
                        x0, y0, x1, y1 = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires.append((float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return die, blocks, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("spares")
    parser.add_argument("out")
    parser.add_argument("--used")
    parser.add_argument("--nets")
    parser.add_argument("--area", nargs=4, type=float)
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--block", nargs=2, type=float, default=[70.2, 138.24], help="block width and height in um")
    args = parser.parse_args()

    nets = set()
    if args.nets:
        nets = {line.strip() for line in open(args.nets) if line.strip().startswith("eco2_")}
    die, blocks, wires = read_def(args.layout, nets)
    if die is None:
        raise SystemExit("draw: no die area in the layout")
    area = args.area or die
    width = int((area[2] - area[0]) * args.scale)
    height = int((area[3] - area[1]) * args.scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - area[0]) * args.scale) - grow)
        right = min(width, int((x1 - area[0]) * args.scale) + 1 + grow)
        top = max(0, int((area[3] - y1) * args.scale) - grow)
        bottom = min(height, int((area[3] - y0) * args.scale) + 1 + grow)
        for row in range(top, bottom):
            for column in range(left, right):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    fill(die[0], die[1], die[2], die[3], CORE)
    for x, y in blocks:
        fill(x, y, x + args.block[0], y + args.block[1], BLOCK)
    for x0, y0, x1, y1 in wires:
        fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), WIRE)
    used = set()
    if args.used:
        with open(args.used) as stream:
            stream.readline()
            used = {line.split("\t")[0] for line in stream if line.strip()}
    drawn = 0
    with open(args.spares) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            x, y = float(row["x_um"]), float(row["y_um"])
            colour = USED if row["instance"] in used else FLOP if row["type"].startswith("SDF") else FREE
            fill(x, y, x + 0.6, y + 0.27, colour, grow=2 if colour == USED else 1)
            drawn += 1
    write_png(args.out, width, height, pixels)
    print(f"picture: {drawn} spares, {len(used)} in use, {len(wires)} wire segments of {len(nets)} nets, {width} x {height} px in {args.out}")


if __name__ == "__main__":
    main()
