#!/usr/bin/env python3
"""Draw the static drop of both rails from the sign-off run's voltage files, with the bump points."""
import argparse
import csv
import re
import struct
import zlib

SCALE = 4  # pixels per micron


def read_drops(path, nominal, ground):
    points = []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if ground else nominal - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"FAIL: no voltages in {path}")
    return points


def read_bumps(config, net):
    text = open(config).read()
    match = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    if not match:
        raise SystemExit(f"FAIL: no {net} sources in {config}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))]


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(fraction)
    high = min(low + 1, len(stops) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[high]))


def panel(points, bumps, width, height, limit):
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x * SCALE), rows - 1 - int(y * SCALE)
        if 0 <= column < columns and 0 <= row < rows:
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    image = [[(255, 255, 255) if value is None else colour(value / limit) for value in line] for line in worst]
    for x, y in bumps:
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                column, row = int(x * SCALE) + dx, rows - 1 - int(y * SCALE) + dy
                if 0 <= column < columns and 0 <= row < rows:
                    edge = max(abs(dx), abs(dy)) == 3
                    image[row][column] = (255, 255, 255) if edge else (0, 0, 0)
    return image


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("config")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die")
    parser.add_argument("--nominal", type=float, default=0.7)
    parser.add_argument("--limit_mv", type=float, default=14.0)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    width, height = (x2 - x1) / units, (y2 - y1) / units

    image = []
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_drops(f"{arguments.ir_dir}/{net}.voltage.csv", arguments.nominal, ground)
        worst = max(points, key=lambda point: point[2])
        print(f"{net}: worst {1000 * worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
        image += panel(points, read_bumps(arguments.config, net), width, height,
                       arguments.limit_mv / 1000)
        image += [[(255, 255, 255)] * len(image[0])] * 8
    write_png(arguments.output, image[:-8])


if __name__ == "__main__":
    main()
