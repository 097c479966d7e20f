#!/usr/bin/env python3
# Drop map of a rail from the sign-off IR run's voltage file
#
#   python3 scripts/ir_map.py OUT/ir/VSS.voltage.csv map.png [VDD_VOLTS]
#
# Each 3 um square shows the largest drop of the cell pins in it, from blue
# (none) through yellow to red (the rail's worst). With a supply voltage
# given, the map is of that rail's drop below it; without, of the rise above
# ground. The most dropped squares are printed.

import csv
import struct
import sys
import zlib

WIDTH, HEIGHT, STEP, SCALE = 438.048, 273.78, 3.0, 4


def main():
    source, target = sys.argv[1], sys.argv[2]
    supply = float(sys.argv[3]) if len(sys.argv) > 3 else None
    columns, rows = int(WIDTH / STEP) + 1, int(HEIGHT / STEP) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    with open(source) as handle:
        reader = csv.reader(handle)
        next(reader)
        for record in reader:
            x, y, volts = float(record[3]), float(record[4]), float(record[5])
            drop = supply - volts if supply is not None else volts
            column, row = int(x / STEP), int(y / STEP)
            grid[row][column] = max(grid[row][column], drop)
    worst = max(max(row) for row in grid)
    squares = sorted(((grid[j][i], i * STEP, j * STEP) for j in range(rows) for i in range(columns)), reverse=True)
    print(f"worst {worst * 1000:.1f} mV; squares (mV, x, y):",
          ", ".join(f"({d * 1000:.1f}, {x:.0f}, {y:.0f})" for d, x, y in squares[:10]))

    width, height = columns * SCALE, rows * SCALE
    raw = bytearray()
    for line in range(height):
        row = rows - 1 - line // SCALE
        raw.append(0)
        for pixel in range(width):
            share = grid[row][pixel // SCALE] / worst if worst > 0 else 0.0
            red = int(255 * min(1.0, 2 * share))
            green = int(255 * (1 - abs(2 * share - 1))) if share < 0.5 else int(255 * (1 - share))
            blue = int(255 * max(0.0, 1 - 2 * share))
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw))) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
