#!/usr/bin/env python3
"""Placement picture of a DEF, written as a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "background": (24, 24, 28),
    "core": (44, 44, 52),
    "cells": (205, 205, 215),
    "macro": (96, 150, 96),
    "macro_edge": (150, 210, 150),
    "outline": (235, 235, 235),
}
MARKS = {"red": (235, 60, 50), "blue": (70, 150, 255), "yellow": (250, 210, 40), "magenta": (230, 80, 230)}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        current = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s+CLASS (.+?) ;", line)
            if match and current:
                sizes.setdefault(current, [0, 0, match.group(1)])[2] = match.group(1)
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and current:
                entry = sizes.setdefault(current, [0, 0, ""])
                entry[0], entry[1] = float(match.group(1)), float(match.group(2))
    return sizes


def read_def(path):
    units = 1000
    die = []
    components = []
    section = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if not die or not components:
        raise SystemExit(f"{path}: no DIEAREA or no placed components")
    return die, components


def read_wires(path, names):
    """Centre lines of the named nets' routed segments, in um."""
    units = 1000
    wires = []
    section = False
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            match = re.match(r"\s+- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW) M\d+ \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)", line)
            if match:
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires.append(tuple(int(v) / units for v in (x0, y0, x1, y1)))
    return wires


def inside(polygon, xs, ys):
    result = np.zeros(xs.shape, dtype=bool)
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        crossing = ((y0 > ys) != (y1 > ys)) & (xs < (x1 - x0) * (ys - y0) / ((y1 - y0) or 1e-12) + x0)
        result ^= crossing
    return result


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", action="append", default=[],
                        help="PREFIX=COLOUR: cells whose name starts with PREFIX, drawn as dots")
    parser.add_argument("--cells", action="append", default=[],
                        help="FILE=COLOUR: cells named in FILE's first column, drawn as larger dots")
    parser.add_argument("--nets", action="append", default=[],
                        help="FILE=COLOUR: routed wires of the nets named in FILE, one a line")
    parser.add_argument("--window", help="X0,Y0,X1,Y1 in um: draw this part of the die alone")
    args = parser.parse_args()

    def listed(item):
        path, colour = item.split("=")
        if colour not in MARKS:
            raise SystemExit(f"unknown colour {colour}")
        names = {line.split()[0] for line in open(path) if line.strip()}
        if not names:
            raise SystemExit(f"{path}: no names")
        return names, MARKS[colour]

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    if args.window:
        left, bottom, right, top = (float(value) for value in args.window.split(","))
    scale = args.width / (right - left)
    height = int(round((top - bottom) * scale))
    width = args.width

    # density of standard cells (fillers and taps left out) per pixel
    density = np.zeros((height, width))
    macros = []
    marks = []
    prefixes = []
    for item in args.mark:
        prefix, colour = item.split("=")
        if colour not in MARKS:
            raise SystemExit(f"unknown colour {colour}")
        prefixes.append((prefix, MARKS[colour]))
    named_cells = [listed(item) for item in args.cells]
    big_marks = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if kind == "BLOCK":
            macros.append((x, y, w, h))
            continue
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        for prefix, colour in prefixes:
            if name.startswith(prefix):
                marks.append((x + w / 2, y + h / 2, colour))
                break
        for names, colour in named_cells:
            if name in names:
                big_marks.append((x + w / 2, y + h / 2, colour))
        column = int((x + w / 2 - left) * scale)
        row = height - 1 - int((y + h / 2 - bottom) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row, column] += w * h
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters, e.g. {sorted(missing)[:3]}")

    pixel_area = (1 / scale) ** 2
    density = np.clip(density / pixel_area, 0, 1)
    grid_x, grid_y = np.meshgrid(left + (np.arange(width) + 0.5) / scale, top - (np.arange(height) + 0.5) / scale)
    core = inside(die, grid_x, grid_y)

    image = np.zeros((height, width, 3))
    image[:] = COLOURS["background"]
    image[core] = COLOURS["core"]
    shade = (density[..., None] ** 0.7) * (np.array(COLOURS["cells"]) - np.array(COLOURS["core"]))
    image[core] += shade[core]
    for x, y, w, h in macros:
        c0, c1 = int((x - left) * scale), int((x + w - left) * scale)
        r0, r1 = height - int((y + h - bottom) * scale), height - int((y - bottom) * scale)
        c0, c1 = max(0, min(width, c0)), max(0, min(width, c1))
        r0, r1 = max(0, min(height, r0)), max(0, min(height, r1))
        if c0 >= c1 or r0 >= r1:
            continue
        image[r0:r1, c0:c1] = COLOURS["macro"]
        image[r0:r1, [c0, max(c0, c1 - 1)]] = COLOURS["macro_edge"]
        image[[r0, max(r0, r1 - 1)], c0:c1] = COLOURS["macro_edge"]
    outline = np.zeros_like(core)
    outline[1:, :] |= core[1:, :] != core[:-1, :]
    outline[:, 1:] |= core[:, 1:] != core[:, :-1]
    image[outline] = COLOURS["outline"]
    for item in args.nets:
        names, colour = listed(item)
        wires = read_wires(args.def_file, names)
        if not wires:
            raise SystemExit(f"{item}: none of its nets has wires in {args.def_file}")
        for x0, y0, x1, y1 in wires:
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                column = int((x - left) * scale)
                row = height - 1 - int((y - bottom) * scale)
                if 0 <= column < width and 0 <= row < height:
                    image[row, column] = colour
    for size, points in ((1, marks), (3, big_marks)):
        for x, y, colour in points:
            column = int((x - left) * scale)
            row = height - 1 - int((y - bottom) * scale)
            if 0 <= column < width and 0 <= row < height:
                image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

    write_png(args.png, image.astype(np.uint8))
    print(f"{args.png}: {width} x {height} px, {len(components)} cells, {len(macros)} macros, "
          f"{len(marks) + len(big_marks)} marked")


if __name__ == "__main__":
    sys.exit(main())
