#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
PIXELS_PER_UM = 4
BIN_UM = 1.0
WORST_ROWS = 10
DISTINCT_UM = 5.0
LEGEND_WIDTH = 90
MARGIN = 20

# Digits and a few letters, three pixels wide and five high
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "%": "101001010100101",
}


def fail(message):
    print(f"ir map: FAIL: {message}", flush=True)
    sys.exit(1)


def read_outline(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    break
                points = [(x / units, y / units) for x, y in points]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
    fail(f"no outline in {path}")


def read_bumps(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    bumps = {rail: [] for rail in RAILS}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$", line)
            if found and found.group(1) in bumps:
                for x, y in re.findall(r"\[\s*\"\w+\"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]", found.group(2)):
                    bumps[found.group(1)].append((float(x), float(y)))
    for rail in RAILS:
        if not bumps[rail]:
            fail(f"no {rail} bumps in {path}")
    return bumps


def find_rail_file(folder, rail):
    for name in (f"{rail}.voltage.csv", f"ir_{rail}.csv"):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            return path
    fail(f"no voltage file for {rail} in {folder}")


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        fail(f"{path} is empty")
    header = [word.strip().lower() for word in rows[0]]

    # Find the coordinate and voltage columns by name
    def column(*keys):
        for index, word in enumerate(header):
            if any(word == key or word.startswith(key + " ") for key in keys):
                return index
        fail(f"{path}: no column named {' or '.join(keys)} in {rows[0]}")
    x_column = column("x", "x location")
    y_column = column("y", "y location")
    volt_column = column("voltage", "v")
    name_column = next((index for index, word in enumerate(header) if word in ("instance", "name", "node")), None)
    points = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            points.append((float(row[x_column]), float(row[y_column]), float(row[volt_column]),
                           row[name_column] if name_column is not None else ""))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed row {row}")
    if not points:
        fail(f"{path} has no rows")
    return points


def inside(polygon, x, y):
    crossings = False
    for index in range(len(polygon)):
        x0, y0 = polygon[index]
        x1, y1 = polygon[index - 1]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = ((0.0, (40, 60, 200)), (0.35, (40, 190, 190)), (0.6, (80, 200, 60)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30)))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255]) * (width * height * 3)

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def line(self, x0, y0, x1, y1, rgb):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.set(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), rgb)

    def text(self, x, y, words, rgb, scale=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for index, bit in enumerate(glyph):
                if bit == "1":
                    for dx in range(scale):
                        for dy in range(scale):
                            self.set(x + (index % 3) * scale + dx, y + (index // 3) * scale + dy, rgb)
            x += 4 * scale


def draw(rail, points, drops, outline, bumps, supply, path):
    width_um = max(x for x, _ in outline)
    height_um = max(y for _, y in outline)
    map_width = int(width_um * PIXELS_PER_UM)
    map_height = int(height_um * PIXELS_PER_UM)
    canvas = Canvas(map_width + 2 * MARGIN + LEGEND_WIDTH, map_height + 2 * MARGIN + 20)
    worst = max(drops) or 1e-12

    # Bin the worst drop of each square
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    bins = [[None] * columns for _ in range(rows)]
    for (x, y, _, _), drop in zip(points, drops):
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows and (bins[row][column] is None or drop > bins[row][column]):
            bins[row][column] = drop

    # Fill empty squares inside the outline from their neighbours
    for _ in range(6):
        filled = [list(row) for row in bins]
        for row in range(rows):
            for column in range(columns):
                if bins[row][column] is None:
                    near = [bins[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                            if 0 <= r < rows and 0 <= c < columns and bins[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        bins = filled

    # Paint the squares inside the L
    step = int(BIN_UM * PIXELS_PER_UM)
    for row in range(rows):
        for column in range(columns):
            centre = ((column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM)
            if bins[row][column] is None or not inside(outline, *centre):
                continue
            rgb = colour(bins[row][column] / worst)
            for dx in range(step):
                for dy in range(step):
                    canvas.set(MARGIN + column * step + dx, MARGIN + map_height - 1 - (row * step + dy), rgb)

    # Draw the outline and the bumps
    def to_pixel(x, y):
        return MARGIN + round(x * PIXELS_PER_UM), MARGIN + map_height - round(y * PIXELS_PER_UM)
    for index in range(len(outline)):
        canvas.line(*to_pixel(*outline[index - 1]), *to_pixel(*outline[index]), (0, 0, 0))
    for x, y in bumps:
        px, py = to_pixel(x, y)
        for offset in range(-3, 4):
            canvas.set(px + offset, py - 3, (0, 0, 0))
            canvas.set(px + offset, py + 3, (0, 0, 0))
            canvas.set(px - 3, py + offset, (0, 0, 0))
            canvas.set(px + 3, py + offset, (0, 0, 0))

    # Label the rail and the colour scale
    canvas.text(MARGIN, map_height + MARGIN + 6, rail, (0, 0, 0))
    bar_x = MARGIN + map_width + 20
    for y in range(map_height):
        rgb = colour(1.0 - y / max(map_height - 1, 1))
        for x in range(16):
            canvas.set(bar_x + x, MARGIN + y, rgb)
    canvas.text(bar_x, MARGIN - 14, f"{1000 * worst:.1f}mV", (0, 0, 0))
    canvas.text(bar_x, MARGIN + map_height + 6, "0mV", (0, 0, 0))
    canvas.text(bar_x, MARGIN + map_height + 20, f"{100 * worst / supply:.2f}%", (0, 0, 0))
    write_png(path, canvas.pixels, canvas.width, canvas.height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="folder with the voltage file of each rail")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.input):
        fail(f"missing {arguments.input}")
    outline = read_outline(arguments.def_file)
    bumps = read_bumps(arguments.bumps)
    os.makedirs(arguments.out, exist_ok=True)
    table = [f"# Worst static drop points, from {arguments.input}, supply {arguments.supply:.3f} V",
             "rail,rank,x_um,y_um,drop_mv,drop_pct,node"]
    for rail in RAILS:
        path = find_rail_file(arguments.input, rail)
        print(f"ir map: reading {path}", flush=True)
        points = read_voltages(path)
        drops = [arguments.supply - volts if rail == "VDD" else volts for _, _, volts, _ in points]

        # List the worst points, one for each few microns
        ranked = sorted(range(len(points)), key=lambda index: -drops[index])
        taken = []
        for index in ranked:
            x, y, _, name = points[index]
            if any(abs(x - tx) < DISTINCT_UM and abs(y - ty) < DISTINCT_UM for tx, ty in taken):
                continue
            taken.append((x, y))
            table.append(f"{rail},{len(taken)},{x:.3f},{y:.3f},{1000 * drops[index]:.3f},"
                         f"{100 * drops[index] / arguments.supply:.3f},{name}")
            if len(taken) == WORST_ROWS:
                break

        # Draw the rail
        picture = os.path.join(arguments.out, f"ir_{rail}.png")
        draw(rail, points, drops, outline, bumps[rail], arguments.supply, picture)
        worst = max(drops)
        print(f"ir map: {rail} {len(points)} points, {len(bumps[rail])} bumps, worst drop {1000 * worst:.2f} mV "
              f"({100 * worst / arguments.supply:.2f}% of {arguments.supply:.2f} V), picture {picture}", flush=True)
    with open(os.path.join(arguments.out, "ir_worst.csv"), "w") as out:
        out.write("\n".join(table) + "\n")
    print(f"ir map: table {os.path.join(arguments.out, 'ir_worst.csv')}", flush=True)


if __name__ == "__main__":
    main()
