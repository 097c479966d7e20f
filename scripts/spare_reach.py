#!/usr/bin/env python3
"""Distance from each unit's cells to the nearest spare cell, on a placed DEF."""

import argparse
import re
import sys

import numpy as np

# Detour of a fix through a spare, as derived in the floorplan notes
DRIVER_OHM = 4000.0
WIRE_OHM_PER_UM = 32.0
WIRE_FF_PER_UM = 0.17

SPARE = re.compile(r"spare_\d+_")
SPARE_NAND2 = re.compile(r"spare_\d+_nand2_\d+$")
SPARE_GROUP = re.compile(r"spare_\d+_nand2_0$")
FILLER_CLASS = "CORE SPACER"
SKIPPED_CLASSES = (FILLER_CLASS, "CORE WELLTAP")
CHANNEL_WIDTH = (1.0, 30.0)


def detour_ps(distance):
    wire = 2.0 * distance
    seconds = DRIVER_OHM * WIRE_FF_PER_UM * 1e-15 * wire + 0.5 * WIRE_OHM_PER_UM * WIRE_FF_PER_UM * 1e-15 * wire**2
    return seconds * 1e12


def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                current = match.group(1)
                masters[current] = {"class": "", "size": None}
                continue
            if current is None:
                continue
            match = re.match(r"\s+CLASS (.+?) ;", line)
            if match:
                masters[current]["class"] = match.group(1)
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+) ;", line)
            if match:
                masters[current]["size"] = (float(match.group(1)), float(match.group(2)))
            if line.startswith(f"END {current}"):
                current = None
    return masters


def read_components(path):
    units = None
    components = []
    in_section = False
    statement = ""
    for number, line in enumerate(open(path), 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_section:
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if not match:
                sys.exit(f"{path}:{number}: component not parsed or not placed: {statement.strip()}")
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x), float(y), orient))
            statement = ""
    if units is None or not components:
        sys.exit(f"{path}: no UNITS or no COMPONENTS section")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]


def nearest(points, targets, chunk=4096):
    distances = np.empty(len(points))
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        manhattan = np.abs(part[:, None, 0] - targets[None, :, 0]) + np.abs(part[:, None, 1] - targets[None, :, 1])
        distances[start:start + chunk] = manhattan.min(axis=1)
    return distances


def macro_areas(macros):
    """Each unit's macro area, its macros' bounding box, and the pin channels in it."""
    by_unit = {}
    for name, box in macros.items():
        by_unit.setdefault(name.split(".")[0], []).append(box)
    channels = {}
    for unit, boxes in by_unit.items():
        bounds = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        columns = sorted({(b[0], b[2]) for b in boxes})
        gaps = [(left[1], right[0]) for left, right in zip(columns, columns[1:])
                if CHANNEL_WIDTH[0] < right[0] - left[1] < CHANNEL_WIDTH[1]]
        channels[unit] = (bounds, boxes, gaps)
    return channels


def inside(points, boxes):
    result = np.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        result |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    return result


def in_channels(points, areas):
    result = np.zeros(len(points), dtype=bool)
    for bounds, boxes, _ in areas:
        result |= inside(points, [bounds]) & ~inside(points, boxes)
    return result


def trial_points(channels, pitch):
    """Points on the centre line of every pin channel, every pitch um."""
    points = []
    for (x0, y0, x1, y1), _, gaps in channels.values():
        for left, right in gaps:
            points += [((left + right) / 2, y) for y in np.arange(y0 + pitch / 2, y1, pitch)]
    return np.array(points)


def table(rows, nand2, spares, groups, channels):
    header = (f"{'area':26s} {'cells':>6s} {'in ch.':>6s} {'groups':>6s} | {'NAND2 median':>12s} {'p90':>6s} {'max':>6s}"
              f" {'detour median':>13s} {'p90':>6s} | {'any median':>10s} {'p90':>6s} {'max':>6s}")
    lines = [header, "-" * len(header)]
    for label, points, areas in rows:
        if len(points) == 0:
            sys.exit(f"no cells in {label}")
        to_nand2 = nearest(points, nand2)
        to_spare = nearest(points, spares)
        median, p90 = np.percentile(to_nand2, [50, 90])
        share = "" if areas else f"{100 * in_channels(points, channels).mean():5.0f}%"
        groups_inside = int(in_channels(groups, areas).sum()) if areas else ""
        lines.append(
            f"{label:26s} {len(points):6d} {share:>6} {groups_inside:>6} | {median:12.1f} {p90:6.1f} {to_nand2.max():6.1f}"
            f" {detour_ps(median):13.0f} {detour_ps(p90):6.0f} | {np.median(to_spare):10.1f}"
            f" {np.percentile(to_spare, 90):6.1f} {to_spare.max():6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--trial-pitch", type=float, help="also measure with a group every PITCH um along each pin channel")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components = read_components(args.def_file)

    # Cell centres by kind
    cells = {}
    macros = {}
    spares = []
    nand2 = []
    groups = []
    fillers = []
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"{args.def_file}: master {master} of {name} is in none of the LEFs")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = (x, y, x + width, y + height)
            continue
        centre = (x + width / 2, y + height / 2)
        if kind.startswith(FILLER_CLASS):
            fillers.append((*centre, width * height))
        if kind.startswith(SKIPPED_CLASSES):
            continue
        if SPARE.match(name):
            spares.append(centre)
            if SPARE_NAND2.match(name):
                nand2.append(centre)
            if SPARE_GROUP.match(name):
                groups.append(centre)
            continue
        unit = name.split(".")[0] if "." in name else "(top level)"
        cells.setdefault(unit, []).append(centre)
    if not nand2 or not macros:
        sys.exit(f"{args.def_file}: no spare NAND2 ({len(nand2)}) or no macros ({len(macros)})")
    spares = np.array(spares)
    nand2 = np.array(nand2)
    groups = np.array(groups)
    fillers = np.array(fillers)

    # Units by cell count, then the macro areas less the macros
    channels = macro_areas(macros)
    if not any(gaps for _, _, gaps in channels.values()):
        sys.exit(f"{args.def_file}: no pin channels found between the macros")
    all_points = np.array([point for unit in cells for point in cells[unit]])
    units = sorted((unit for unit in cells if unit != "(top level)"), key=lambda unit: -len(cells[unit]))
    rows = [(unit, np.array(cells[unit]), None) for unit in units + ["(top level)"] if unit in cells]
    for unit in sorted(channels):
        rows.append((f"channels of {unit}", all_points[in_channels(all_points, [channels[unit]])], [channels[unit]]))
    every_area = list(channels.values())
    rows.append(("all channels", all_points[in_channels(all_points, every_area)], every_area))

    lines = [
        f"spare reach of {args.def_file}",
        f"{len(groups)} spare groups, {len(nand2)} spare NAND2, {len(spares)} spare cells, {len(macros)} macros",
        "Distances are Manhattan, in um, from a cell's centre to the nearest spare NAND2 and to the nearest",
        "spare cell of any kind. Detours are in ps, for the NAND2 median and 90th percentile.",
        "A unit's channels are its macros' bounding box less the macros. 'in ch.' is the share of a",
        "unit's cells in any channel, and 'groups' counts the spare groups in a channel.",
        "",
    ]
    lines += table(rows, nand2, spares, groups, every_area)
    lines += ["", "macro areas (um), with the fillers and decaps in their channels:"]
    for unit, area in sorted(channels.items()):
        (x0, y0, x1, y1), boxes, gaps = area
        centres = ", ".join(f"{(left + right) / 2:.1f}" for left, right in gaps)
        free = fillers[in_channels(fillers, [area]), 2].sum() if len(fillers) else 0.0
        lines.append(f"  {unit:18s} x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}, {len(boxes)} macros,"
                     f" pin channels centred at x = {centres}, {free:.0f} um2 of fillers and decaps")
        for x, y in groups[in_channels(groups, [area])]:
            lines.append(f"    spare group (NAND2 0) at ({x:.1f}, {y:.1f})")

    # Trial: extra groups on the pin channels' centre lines
    if args.trial_pitch:
        extra = trial_points(channels, args.trial_pitch)
        lines += ["", f"trial: {len(extra)} more groups, one every {args.trial_pitch:g} um on each pin channel's centre line", ""]
        lines += table(rows, np.vstack([nand2, extra]), np.vstack([spares, extra]), np.vstack([groups, extra]), every_area)

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
