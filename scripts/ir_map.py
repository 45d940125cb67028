#!/usr/bin/env python3
"""Static IR-drop map"""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np


def fail(reason):
    print(f"ir_map: FAIL {reason}")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


parser = Parser(description="Draw the worst static drop per square of a power grid analysis as a PNG heat map.")
parser.add_argument("--csv", required=True, help="voltage file of analyze_power_grid")
parser.add_argument("--net", required=True, help="VDD or VSS")
parser.add_argument("--supply", required=True, type=float, help="supply voltage in V")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--bin", type=float, default=1.0, help="side of a square in um")
parser.add_argument("--limit-pct", type=float, help="drop limit in %% of the supply, marked on the colour bar")
parser.add_argument("--title", help="title line")
arguments = parser.parse_args()

if arguments.net not in ("VDD", "VSS"):
    fail(f"net {arguments.net} is neither VDD nor VSS")
if not arguments.supply > 0:
    fail(f"supply {arguments.supply} V is not positive")
if not arguments.bin > 0:
    fail(f"bin {arguments.bin} um is not positive")
if arguments.limit_pct is not None and not arguments.limit_pct > 0:
    fail(f"limit {arguments.limit_pct} % is not positive")


# Read the pins
print(f"ir_map: reading {arguments.csv}")
if not os.path.isfile(arguments.csv):
    fail(f"{arguments.csv} does not exist")
if os.path.getsize(arguments.csv) == 0:
    fail(f"{arguments.csv} is empty")

xs, ys, volts = [], [], []
with open(arguments.csv, newline="") as stream:
    reader = csv.reader(stream)
    header = next(reader, None)
    if not header:
        fail(f"{arguments.csv} has no header line")
    header = [name.strip() for name in header]
    columns = []
    for name in ("X location", "Y location", "Voltage"):
        if name not in header:
            fail(f"{arguments.csv} has no column '{name}' (header {','.join(header)})")
        columns.append(header.index(name))
    x_column, y_column, volt_column = columns
    terminal_column = header.index("Terminal") if "Terminal" in header else None
    terminals = set()
    for row in reader:
        try:
            if len(row) != len(header):
                raise ValueError(f"{len(row)} fields, not {len(header)}")
            values = [float(row[x_column]), float(row[y_column]), float(row[volt_column])]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            fail(f"unparsed line {reader.line_num} of {arguments.csv} ({error}): {','.join(row)!r}")
        xs.append(values[0])
        ys.append(values[1])
        volts.append(values[2])
        if terminal_column is not None:
            terminals.add(row[terminal_column].strip())

if not volts:
    fail(f"{arguments.csv} has no pins")
if terminal_column is not None and arguments.net not in terminals:
    fail(f"no pin of {arguments.csv} is on {arguments.net} (terminals {', '.join(sorted(terminals)[:5])})")
xs = np.array(xs)
ys = np.array(ys)
volts = np.array(volts)

# Turn voltages into drops
# A drop beyond the supply, or a rise of more than 1 % over it, means the wrong net or supply was given.
drops = arguments.supply - volts if arguments.net == "VDD" else volts.copy()
if drops.max() > arguments.supply or drops.min() < -0.01 * arguments.supply:
    fail(f"drops from {1e3 * drops.min():.1f} to {1e3 * drops.max():.1f} mV do not fit a {arguments.net} net "
         f"at {arguments.supply} V")
worst_index = int(np.argmax(drops))
worst = float(drops[worst_index])
worst_x, worst_y = float(xs[worst_index]), float(ys[worst_index])
print(f"ir_map: {len(drops)} pins, x {xs.min():.2f} to {xs.max():.2f} um, y {ys.min():.2f} to {ys.max():.2f} um")

# Bin into squares, worst drop per square
size = arguments.bin
x_origin = math.floor(xs.min() / size) * size
y_origin = math.floor(ys.min() / size) * size
columns_count = int((xs.max() - x_origin) // size) + 1
rows_count = int((ys.max() - y_origin) // size) + 1
if columns_count * rows_count > 16_000_000:
    fail(f"{columns_count} x {rows_count} squares of {size} um are too many")
column_index = np.minimum(((xs - x_origin) // size).astype(np.int64), columns_count - 1)
row_index = np.minimum(((ys - y_origin) // size).astype(np.int64), rows_count - 1)
cells = np.full(rows_count * columns_count, -np.inf)
np.maximum.at(cells, row_index * columns_count + column_index, drops)
cells = cells.reshape(rows_count, columns_count)
empty_count = int(np.isinf(cells).sum())
print(f"ir_map: {columns_count} x {rows_count} squares of {size} um, {empty_count} without a pin")

# Bitmap font, 5 x 9 with two rows of descender
GLYPHS = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "B": ["#### ", "#   #", "#   #", "#### ", "#   #", "#   #", "#### "],
    "C": [" ### ", "#   #", "#    ", "#    ", "#    ", "#   #", " ### "],
    "D": ["###  ", "#  # ", "#   #", "#   #", "#   #", "#  # ", "###  "],
    "E": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#####"],
    "F": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#    "],
    "G": [" ### ", "#   #", "#    ", "# ###", "#   #", "#   #", " ####"],
    "H": ["#   #", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "J": ["  ###", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "K": ["#   #", "#  # ", "# #  ", "##   ", "# #  ", "#  # ", "#   #"],
    "L": ["#    ", "#    ", "#    ", "#    ", "#    ", "#    ", "#####"],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "N": ["#   #", "#   #", "##  #", "# # #", "#  ##", "#   #", "#   #"],
    "O": [" ### ", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "P": ["#### ", "#   #", "#   #", "#### ", "#    ", "#    ", "#    "],
    "Q": [" ### ", "#   #", "#   #", "#   #", "# # #", "#  # ", " ## #"],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "T": ["#####", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  "],
    "U": ["#   #", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "V": ["#   #", "#   #", "#   #", " # # ", " # # ", "  #  ", "  #  "],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "# # #", " # # "],
    "X": ["#   #", "#   #", " # # ", "  #  ", " # # ", "#   #", "#   #"],
    "Y": ["#   #", "#   #", " # # ", "  #  ", "  #  ", "  #  ", "  #  "],
    "Z": ["#####", "    #", "   # ", "  #  ", " #   ", "#    ", "#####"],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "g": ["     ", "     ", " ####", "#   #", "#   #", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "# # #", "# # #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#   #", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", "     ", " ####", "#   #", "#   #", "#   #", " ####", "    #", "    #"],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "w": ["     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "     ", "#   #", "#   #", "#   #", "#   #", " ####", "    #", " ### "],
    "z": ["     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"],
    " ": [],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  ", "  #  ", " #   "],
    "-": ["     ", "     ", "     ", "#####"],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    "%": ["##  #", "##  #", "   # ", "  #  ", " #   ", "#  ##", "#  ##"],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "[": [" ### ", " #   ", " #   ", " #   ", " #   ", " #   ", " ### "],
    "]": [" ### ", "   # ", "   # ", "   # ", "   # ", "   # ", " ### "],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  "],
    "/": ["     ", "    #", "   # ", "  #  ", " #   ", "#    "],
    "+": ["     ", "  #  ", "  #  ", "#####", "  #  ", "  #  "],
    "=": ["     ", "     ", "#####", "     ", "#####"],
    "'": ["  #  ", "  #  "],
    "?": [" ### ", "#   #", "    #", "   # ", "  #  ", "     ", "  #  "],
}
UNKNOWN = ["#####", "#   #", "#   #", "#   #", "#   #", "#   #", "#####"]
SCALE = 2
ADVANCE = 6 * SCALE
CAP_HEIGHT = 7 * SCALE
LINE_HEIGHT = 11 * SCALE


def glyph_mask(character):
    rows = GLYPHS.get(character, UNKNOWN)
    mask = np.zeros((9, 5), dtype=bool)
    for row, text in enumerate(rows):
        mask[row] = [mark == "#" for mark in text]
    return np.kron(mask, np.ones((SCALE, SCALE), dtype=bool))


MASKS = {character: glyph_mask(character) for character in GLYPHS}
unknown = sorted({character for character in arguments.title or "" if character not in GLYPHS})
if unknown:
    print(f"ir_map: title characters {''.join(unknown)!r} have no glyph and are drawn as boxes")

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
GREY = (150, 150, 150)
LIMIT_COLOUR = (200, 0, 160)


def text_width(text):
    return len(text) * ADVANCE - SCALE


# Draw text with its top left corner at (left, top), clipped to the image
def draw_text(image, left, top, text, colour=BLACK):
    for position, character in enumerate(text):
        mask = MASKS.get(character)
        if mask is None:
            mask = glyph_mask(character)
        x = left + position * ADVANCE
        y = top
        height, width = mask.shape
        x0, y0 = max(x, 0), max(y, 0)
        x1, y1 = min(x + width, image.shape[1]), min(y + height, image.shape[0])
        if x0 >= x1 or y0 >= y1:
            continue
        image[y0:y1, x0:x1][mask[y0 - y:y1 - y, x0 - x:x1 - x]] = colour


def fill(image, left, top, width, height, colour):
    image[max(top, 0):max(top + height, 0), max(left, 0):max(left + width, 0)] = colour


def frame(image, left, top, width, height, colour=BLACK):
    fill(image, left - 1, top - 1, width + 2, 1, colour)
    fill(image, left - 1, top + height, width + 2, 1, colour)
    fill(image, left - 1, top - 1, 1, height + 2, colour)
    fill(image, left + width, top - 1, 1, height + 2, colour)


# Pick about count round tick values between low and high
def ticks(low, high, count):
    raw = (high - low) / count
    magnitude = 10 ** math.floor(math.log10(raw))
    step = next(factor * magnitude for factor in (1, 2, 2.5, 5, 10) if factor * magnitude >= raw)
    first = math.ceil(low / step - 1e-9) * step
    values = []
    value = first
    while value <= high + 1e-9 * step:
        values.append(value)
        value += step
    return values, step


def decimals(step):
    return next(places for places in range(6) if abs(round(step, places) - step) < 1e-9 * step)


# Colour scale, dark blue through yellow to red
STOPS = [0.0, 0.3, 0.55, 0.78, 1.0]
STOP_COLOURS = np.array([(20, 30, 110), (30, 110, 210), (70, 190, 140), (245, 220, 40), (205, 20, 20)], dtype=float)


def colours(fractions):
    fractions = np.clip(fractions, 0.0, 1.0)
    channels = [np.interp(fractions, STOPS, STOP_COLOURS[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).round().astype(np.uint8)


supply_mv = 1e3 * arguments.supply
worst_mv = 1e3 * worst
limit_mv = supply_mv * arguments.limit_pct / 100 if arguments.limit_pct is not None else None
scale_mv = max(worst_mv, limit_mv or 0.0)
if scale_mv <= 0:
    scale_mv = 1e-3 * supply_mv

# Lay out the page
WIDTH = 1000
left_margin = 80
top_margin = 16 + 3 * LINE_HEIGHT + 12
bottom_margin = 80
bar_gap = 36
bar_width = 28
label_width = 17 * ADVANCE
map_width_most = WIDTH - left_margin - bar_gap - bar_width - 10 - label_width - 16
map_height_most = 720
die_width = columns_count * size
die_height = rows_count * size
pixels_per_um = min(map_width_most / die_width, map_height_most / die_height)
map_width = max(1, round(die_width * pixels_per_um))
map_height = max(1, round(die_height * pixels_per_um))
bar_height = max(map_height, 280)
height = top_margin + bar_height + bottom_margin
image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
map_left = left_margin
map_top = top_margin
print(f"ir_map: drawing {WIDTH} x {height} px, map {map_width} x {map_height} px")

# Sample the squares per pixel, keeping the worst where squares are smaller than pixels
column_starts = (np.arange(map_width) * columns_count) // map_width
row_starts = (np.arange(map_height) * rows_count) // map_height
pooled = np.maximum.reduceat(cells, column_starts, axis=1)
pooled = np.maximum.reduceat(pooled, row_starts, axis=0)[::-1]
pixels = colours(1e3 * pooled / scale_mv)
pixels[np.isinf(pooled)] = GREY
image[map_top:map_top + map_height, map_left:map_left + map_width] = pixels
frame(image, map_left, map_top, map_width, map_height)


def map_x(x):
    return map_left + round((x - x_origin) * pixels_per_um)


def map_y(y):
    return map_top + map_height - 1 - round((y - y_origin) * pixels_per_um)


# Draw the axes in um
x_ticks, x_step = ticks(x_origin, x_origin + die_width, max(2, map_width // 90))
for value in x_ticks:
    pixel = min(map_x(value), map_left + map_width - 1)
    fill(image, pixel, map_top + map_height, 1, 6, BLACK)
    label = f"{value:.{decimals(x_step)}f}"
    draw_text(image, pixel - text_width(label) // 2, map_top + map_height + 10, label)
label = "x (um)"
draw_text(image, map_left + map_width // 2 - text_width(label) // 2, map_top + map_height + 10 + LINE_HEIGHT + 4, label)
y_ticks, y_step = ticks(y_origin, y_origin + die_height, max(2, map_height // 70))
for value in y_ticks:
    pixel = max(map_y(value), map_top)
    fill(image, map_left - 7, pixel, 6, 1, BLACK)
    label = f"{value:.{decimals(y_step)}f}"
    draw_text(image, map_left - 12 - text_width(label), pixel - CAP_HEIGHT // 2, label)
draw_text(image, 8, map_top - LINE_HEIGHT - 8, "y (um)")

# Mark the worst pin
marker_x, marker_y = map_x(worst_x), map_y(worst_y)
grid_y, grid_x = np.ogrid[:height, :WIDTH]
distance = np.hypot(grid_x - marker_x, grid_y - marker_y)
inside_map = (grid_x >= map_left) & (grid_x < map_left + map_width) & (grid_y >= map_top) & (grid_y < map_top + map_height)
image[(distance >= 7) & (distance < 11) & inside_map] = BLACK
image[(distance >= 8) & (distance < 10) & inside_map] = WHITE
image[(distance < 2) & inside_map] = BLACK

# Draw the colour bar
bar_left = map_left + map_width + bar_gap
bar_top = map_top
fractions = (bar_height - 1 - np.arange(bar_height)) / (bar_height - 1)
image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = colours(fractions)[:, None, :]
frame(image, bar_left, bar_top, bar_width, bar_height)
draw_text(image, bar_left, bar_top - LINE_HEIGHT - 8, "drop")


def bar_y(value_mv):
    return bar_top + round((1 - value_mv / scale_mv) * (bar_height - 1))


label_left = bar_left + bar_width + 10
limit_y = bar_y(limit_mv) if limit_mv is not None else None
bar_ticks, bar_step = ticks(0.0, scale_mv, max(3, bar_height // 60))
for value in bar_ticks:
    pixel = bar_y(value)
    fill(image, bar_left + bar_width, pixel, 6, 1, BLACK)
    if limit_y is not None and abs(pixel - limit_y) < LINE_HEIGHT:
        continue
    label = f"{value:.{decimals(bar_step)}f} mV {100 * value / supply_mv:.2f} %"
    draw_text(image, label_left, pixel - CAP_HEIGHT // 2, label)
if limit_y is not None:
    fill(image, bar_left - 8, limit_y - 2, bar_width + 16, 5, WHITE)
    fill(image, bar_left - 8, limit_y - 1, bar_width + 16, 3, BLACK)
    draw_text(image, label_left, limit_y - CAP_HEIGHT // 2, f"limit {arguments.limit_pct:.2f} %", LIMIT_COLOUR)
if empty_count:
    swatch_top = bar_top + bar_height + 14
    fill(image, bar_left, swatch_top, bar_width, CAP_HEIGHT, GREY)
    frame(image, bar_left, swatch_top, bar_width, CAP_HEIGHT)
    draw_text(image, label_left, swatch_top, "no pin")

# Write the title and the worst point
title = arguments.title or f"{arguments.net} static drop at {arguments.supply:g} V"
draw_text(image, left_margin, 14, title)
summary = f"worst {worst_mv:.1f} mV ({100 * worst / arguments.supply:.2f} %) at ({worst_x:.2f}, {worst_y:.2f}) um"
if limit_mv is not None:
    summary += f", limit {limit_mv:.1f} mV ({arguments.limit_pct:.2f} %)"
draw_text(image, left_margin, 14 + LINE_HEIGHT, summary)


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = np.zeros((height, 1 + 3 * WIDTH), dtype=np.uint8)
rows[:, 1:] = image.reshape(height, -1)
png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6))
       + chunk(b"IEND", b""))
directory = os.path.dirname(arguments.out)
if directory:
    os.makedirs(directory, exist_ok=True)
with open(arguments.out, "wb") as stream:
    stream.write(png)


# Decode the file again and compare it with the image
def decode(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} has no PNG signature")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        (crc,) = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
        if crc != zlib.crc32(kind + body):
            fail(f"{path} has a bad CRC in its {kind.decode()} chunk")
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
        if kind == b"IEND":
            break
    if header is None or header[2:] != (8, 2, 0, 0, 0):
        fail(f"{path} is not an 8-bit RGB PNG (IHDR {header})")
    width, rows_decoded = header[:2]
    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    if raw.size != rows_decoded * (1 + 3 * width):
        fail(f"{path} holds {raw.size} bytes of pixels, not {rows_decoded * (1 + 3 * width)}")
    raw = raw.reshape(rows_decoded, 1 + 3 * width)
    if raw[:, 0].any():
        fail(f"{path} uses row filters that were never written")
    return raw[:, 1:].reshape(rows_decoded, width, 3)


decoded = decode(arguments.out)
if decoded.shape != image.shape or not np.array_equal(decoded, image):
    fail(f"{arguments.out} does not decode to the image drawn")
print(f"ir_map: {arguments.out} decodes to {decoded.shape[1]} x {decoded.shape[0]} RGB, {len(png)} bytes")

if limit_mv is not None and worst_mv > limit_mv:
    print(f"ir_map: worst drop is over the limit of {arguments.limit_pct:.2f} %")
print(f"ir_map: {arguments.net} worst {worst_mv:.1f} mV ({100 * worst / arguments.supply:.2f} %) "
      f"at ({worst_x:.2f}, {worst_y:.2f}) um, wrote {arguments.out}")
