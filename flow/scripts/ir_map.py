#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib

SCALE = 4  # pixels per micron
WHITE, BLACK, GREY = (255, 255, 255), (0, 0, 0), (150, 150, 150)

# 5 x 7 FONT
# An eighth row holds the descender of p and y.
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * (y * self.width + x)
            self.pixels[index:index + 3] = bytes(rgb)

    def box(self, x, y, width, height, rgb):
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.set(column, row, rgb)

    def frame(self, x, y, width, height, rgb):
        self.box(x, y, width, 1, rgb)
        self.box(x, y + height - 1, width, 1, rgb)
        self.box(x, y, 1, height, rgb)
        self.box(x + width - 1, y, 1, height, rgb)

    def paste(self, x, y, image):
        for row, line in enumerate(image):
            for column, rgb in enumerate(line):
                self.set(x + column, y + row, rgb)

    @staticmethod
    def text_width(text, size):
        return (6 * len(text) - 1) * size

    def text(self, x, y, text, size, align="left", rgb=BLACK):
        # y is the top of the capitals, align places x at the left, centre or right end
        x -= {"left": 0, "centre": self.text_width(text, size) // 2, "right": self.text_width(text, size)}[align]
        for character in text:
            for row, line in enumerate(GLYPHS[character].split("|")):
                for column, bit in enumerate(line):
                    if bit == "#":
                        self.box(x + column * size, y + row * size, size, size, rgb)
            x += 6 * size

    def vertical_text(self, x, y, text, size, rgb=BLACK):
        # read from the bottom up, centred on y, x at the top of the capitals
        y += self.text_width(text, size) // 2
        for character in text:
            for row, line in enumerate(GLYPHS[character].split("|")):
                for column, bit in enumerate(line):
                    if bit == "#":
                        self.box(x + row * size, y - (column + 1) * size, size, size, rgb)
            y -= 6 * size

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            file.write(chunk(b"IEND", b""))


# DROPS AND BUMPS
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
    image = [[WHITE if value is None else colour(value / limit) for value in line] for line in worst]
    for x, y in bumps:
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                column, row = int(x * SCALE) + dx, rows - 1 - int(y * SCALE) + dy
                if 0 <= column < columns and 0 <= row < rows:
                    edge = max(abs(dx), abs(dy)) == 3
                    image[row][column] = WHITE if edge else BLACK
    return image


# LAYOUT OF THE PICTURE
TEXT = 3  # pixels per font dot
TITLE = 4
LEFT = 150
TITLE_SPACE = 60
TICK_SPACE = 50


def axes(canvas, x0, y0, width, height, image_width, image_height):
    canvas.frame(x0 - 1, y0 - 1, image_width + 2, image_height + 2, GREY)
    for micron in range(0, int(width) + 1, 50):
        x = x0 + micron * SCALE
        canvas.box(x, y0 + image_height + 1, 2, 8, BLACK)
        canvas.text(x, y0 + image_height + 14, str(micron), TEXT, "centre")
    for micron in range(0, int(height) + 1, 50):
        y = y0 + image_height - 1 - micron * SCALE
        canvas.box(x0 - 9, y, 8, 2, BLACK)
        canvas.text(x0 - 16, y - 10, str(micron), TEXT, "right")


def colour_bar(canvas, x, y, height, limit_mv, nominal):
    canvas.text(x + 15, y - 95, "drop", TITLE, "centre")
    canvas.text(x - 12, y - 45, "mV", TEXT, "right")
    canvas.text(x + 42, y - 45, "% of VDD", TEXT)
    for row in range(height):
        canvas.box(x, y + height - 1 - row, 30, 1, colour(row / (height - 1)))
    canvas.frame(x - 1, y - 1, 32, height + 2, GREY)
    for step in range(5):
        fraction = step / 4
        row = y + height - 1 - round(fraction * (height - 1))
        millivolts = fraction * limit_mv
        canvas.box(x - 8, row, 8, 2, BLACK)
        canvas.box(x + 30, row, 8, 2, BLACK)
        canvas.text(x - 18, row - 10, f"{millivolts:.1f}", TEXT, "right")
        canvas.text(x + 48, row - 10, f"{millivolts / 10 / nominal:.1f}", TEXT)

    legend = y + height + 50
    canvas.box(x + 8, legend, 14, 14, BLACK)
    canvas.frame(x + 5, legend - 3, 20, 20, WHITE)
    canvas.text(x + 44, legend - 3, "bump", TEXT)
    canvas.frame(x + 5, legend + 37, 20, 20, GREY)
    canvas.text(x + 44, legend + 37, "no top cell", TEXT)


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

    panels = []
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_drops(f"{arguments.ir_dir}/{net}.voltage.csv", arguments.nominal, ground)
        worst = max(points, key=lambda point: point[2])
        print(f"{net}: worst {1000 * worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
        image = panel(points, read_bumps(arguments.config, net), width, height, arguments.limit_mv / 1000)
        title = f"worst {1000 * worst[2]:.1f} mV, {100 * worst[2] / arguments.nominal:.2f}% of VDD"
        panels.append((net, title, image))

    image_width, image_height = len(panels[0][2][0]), len(panels[0][2])
    block = TITLE_SPACE + image_height + TICK_SPACE
    canvas = Canvas(LEFT + image_width + 380, 20 + len(panels) * block + 50)
    for index, (net, title, image) in enumerate(panels):
        top = 20 + index * block
        canvas.text(LEFT, top, net, TITLE)
        canvas.text(LEFT + Canvas.text_width(net, TITLE) + 30, top + 7, title, TEXT)
        canvas.vertical_text(10, top + TITLE_SPACE + image_height // 2, "y (um)", TEXT)
        canvas.paste(LEFT, top + TITLE_SPACE, image)
        axes(canvas, LEFT, top + TITLE_SPACE, width, height, image_width, image_height)
    canvas.text(LEFT + image_width // 2, 20 + len(panels) * block + 5, "x (um)", TEXT, "centre")
    colour_bar(canvas, LEFT + image_width + 110, 20 + TITLE_SPACE + 120, 2 * block - 2 * TITLE_SPACE - 300,
               arguments.limit_mv, arguments.nominal)
    canvas.write_png(arguments.output)


if __name__ == "__main__":
    main()
