#!/usr/bin/env python3
# Drop map of each supply from sign-off's ir folder: python3 drop_map.py IR_FOLDER RUN OUT_PREFIX POWER_TOML
import csv
import re
import struct
import sys
import tomllib
import zlib

import numpy

LIMIT_PCT = 3.0
BIN_UM = 1.0
SCALE = 3
TEXT_SCALE = 2
MARGIN = 16
BUMP_GAP_UM = 20.0

# 5x7 glyphs, one hex byte a row from the top, bit 4 the left column;
# rows 7 and 8 hold descenders
GLYPHS = {
    " ": "00", ".": "00000000000c0c", ",": "00000000000c0c0408", ":": "000c0c000c0c00",
    "-": "0000000e000000", "_": "0000000000001f", "(": "02040808080402", ")": "08040202020408",
    "/": "01010204081010", "%": "18190204081303", "+": "0004041f040400", "=": "00001f001f0000",
    "'": "04040800000000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "1111110a0a0404", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f11110f01110e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e11111e101010",
    "q": "00000f11110f010101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "000011110a0a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "00001111110f01110e", "z": "00001f0204081f",
}
GLYPH_ROWS = 9

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
GREY = (200, 200, 200)


def fail(message):
    sys.exit(f"FAIL drop_map: {message}")


# The VSS log gives its own potential, so both rails take the supply from VDD's.
def supply_volts(ir_folder):
    try:
        with open(f"{ir_folder}/VDD.log") as log:
            for line in log:
                found = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
                if found:
                    return float(found.group(1))
    except (OSError, ValueError) as error:
        fail(f"{ir_folder}/VDD.log: {error}")
    fail(f"no supply voltage in {ir_folder}/VDD.log")


def read_drops(ir_folder, net, supply):
    points = []
    path = f"{ir_folder}/{net}.voltage.csv"
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: {error!r}")
    if not points:
        fail(f"no pins in {path}")
    return numpy.array(points)


# Feed points on M9 that lie within BUMP_GAP_UM of each other belong to one
# bump, since a pad is 16 um and bumps of a rail stand 50 um apart.
def read_bumps(power_toml, net):
    try:
        with open(power_toml, "rb") as settings:
            sources = tomllib.load(settings)["power"]["sources"][net]
        points = [(float(x), float(y)) for _, x, y in sources]
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no sources of {net} in {power_toml}: {error!r}")
    if not points:
        fail(f"no sources of {net} in {power_toml}")

    bump_of = list(range(len(points)))
    for i, (x, y) in enumerate(points):
        for j in range(i):
            if abs(points[j][0] - x) <= BUMP_GAP_UM and abs(points[j][1] - y) <= BUMP_GAP_UM:
                old, new = bump_of[i], bump_of[j]
                bump_of = [new if bump == old else bump for bump in bump_of]
    bumps = {}
    for point, bump in zip(points, bump_of):
        bumps.setdefault(bump, []).append(point)
    return [numpy.array(bump) for bump in bumps.values()]


# Colours run from blue at no drop to yellow at the limit, and from orange to
# dark red between the limit and the worst drop of the map.
def colour(fraction_of_limit, worst_over_limit):
    stops_below = numpy.array([[40, 60, 160], [40, 170, 170], [120, 200, 80], [250, 230, 60]])
    stops_above = numpy.array([[250, 150, 40], [220, 40, 30], [110, 0, 20]])
    image = numpy.zeros(fraction_of_limit.shape + (3,))
    below = fraction_of_limit <= 1.0
    position = numpy.clip(fraction_of_limit, 0, 1) * (len(stops_below) - 1)
    for channel in range(3):
        image[..., channel] = numpy.interp(position, range(len(stops_below)), stops_below[:, channel])
    if worst_over_limit > 1.0:
        position = (fraction_of_limit - 1.0) / (worst_over_limit - 1.0) * (len(stops_above) - 1)
        for channel in range(3):
            above = numpy.interp(position, range(len(stops_above)), stops_above[:, channel])
            image[..., channel] = numpy.where(below, image[..., channel], above)
    return image.astype(numpy.uint8)


def text_width(label):
    return len(label) * 6 * TEXT_SCALE


def draw_text(canvas, label, left, top, ink=BLACK):
    if left + text_width(label) > canvas.shape[1] or top + GLYPH_ROWS * TEXT_SCALE > canvas.shape[0]:
        fail(f"no room for {label!r}")
    for index, char in enumerate(label):
        if char not in GLYPHS:
            fail(f"no glyph for {char!r} in {label!r}")
        for row, bits in enumerate(bytes.fromhex(GLYPHS[char])):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (index * 6 + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    canvas[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = ink


def draw_frame(canvas, left, top, right, bottom, ink=BLACK):
    canvas[top, left:right + 1] = ink
    canvas[bottom, left:right + 1] = ink
    canvas[top:bottom + 1, left] = ink
    canvas[top:bottom + 1, right] = ink


def write_png(path, pixels, note):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    try:
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            image.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"{path}: {error}")


if len(sys.argv) != 5:
    fail("usage: drop_map.py IR_FOLDER RUN OUT_PREFIX POWER_TOML")
ir_folder, run, out_prefix, power_toml = sys.argv[1:5]
supply = supply_volts(ir_folder)
limit = supply * LIMIT_PCT / 100
line_height = GLYPH_ROWS * TEXT_SCALE + 8

# Every input is read and every picture drawn before one is written, so a
# failure leaves no map of one rail beside an old map of the other.
inputs = {net: (read_drops(ir_folder, net, supply), read_bumps(power_toml, net)) for net in ("VDD", "VSS")}
pictures = []
for net, (points, bumps) in inputs.items():
    worst_drop = points[:, 2].max()

    # worst drop in each bin; bins without a pin (SRAMs, blockages) stay grey
    columns = int(numpy.ceil(points[:, 0].max() / BIN_UM)) + 1
    rows = int(numpy.ceil(points[:, 1].max() / BIN_UM)) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((points[:, 1] / BIN_UM).astype(int), (points[:, 0] / BIN_UM).astype(int)),
                     points[:, 2])

    field = colour(worst / limit, worst_drop / limit)
    field[worst < 0] = GREY
    field = field.repeat(SCALE, axis=0).repeat(SCALE, axis=1)[::-1]
    map_height, map_width, _ = field.shape

    # canvas: title, map with its colour bar, legend below
    over = (points[:, 2] > limit).mean() * 100
    title = f"Static drop on {net}, worst pin in each {BIN_UM:g} um bin, run {run}"
    legend = [f"{net} bump ({len(bumps)} of them): its feed points on M9 as dots, framed per bump",
              "no supply pin in the bin (SRAM interior, blockage)",
              f"worst {worst_drop * 1000:.1f} mV ({worst_drop / supply * 100:.2f}%), limit {limit * 1000:.1f} mV "
              f"({LIMIT_PCT:g}% of {supply:.2f} V), {over:.1f}% of pins over it"]
    bar_left = MARGIN + map_width + 24
    bar_width = 24
    width = max(bar_left + bar_width + 10 + text_width("worst 99.9"), MARGIN + 26 + max(map(text_width, legend)),
                MARGIN + text_width(title)) + MARGIN
    map_top = MARGIN + 2 * line_height
    height = map_top + map_height + 12 + len(legend) * line_height + MARGIN
    canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    canvas[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = field
    draw_frame(canvas, MARGIN - 1, map_top - 1, MARGIN + map_width, map_top + map_height)
    draw_text(canvas, title, MARGIN, MARGIN)

    # bumps: each feed point as a dot, and a frame around the points of one bump
    def pixel(x_um, y_um):
        return (MARGIN + int(x_um / BIN_UM * SCALE), map_top + map_height - 1 - int(y_um / BIN_UM * SCALE))

    for bump in bumps:
        left, bottom = pixel(bump[:, 0].min() - 2, bump[:, 1].min() - 2)
        right, top = pixel(bump[:, 0].max() + 2, bump[:, 1].max() + 2)
        draw_frame(canvas, left - 1, top - 1, right + 1, bottom + 1, BLACK)
        draw_frame(canvas, left, top, right, bottom, WHITE)
        for x_um, y_um in bump:
            x, y = pixel(x_um, y_um)
            canvas[y - 1:y + 2, x - 1:x + 2] = BLACK

    # colour bar in mV, from no drop to the limit or the worst drop if higher
    top_mv = max(limit, worst_drop) * 1000
    levels = numpy.linspace(top_mv, 0, map_height)
    bar = colour(levels / (limit * 1000), worst_drop / limit)
    canvas[map_top:map_top + map_height, bar_left:bar_left + bar_width] = bar[:, None, :]
    draw_frame(canvas, bar_left - 1, map_top - 1, bar_left + bar_width, map_top + map_height)
    draw_text(canvas, "drop (mV)", bar_left, map_top - line_height)

    def bar_row(millivolts):
        return map_top + int(round((1 - millivolts / top_mv) * (map_height - 1)))

    # The limit and the worst drop get long marks, and a tick label that
    # would touch one of theirs is left out.
    text_rows = 7 * TEXT_SCALE
    marks = sorted([(limit * 1000, f"limit {limit * 1000:.1f}"), (worst_drop * 1000, f"worst {worst_drop * 1000:.1f}")],
                   reverse=True)
    step = 5 if top_mv > 10 else 1
    ticks = [(value, f"{value:g}") for value in range(0, int(top_mv) + 1, step)]
    label_tops = []
    for value, label in marks + ticks:
        row = bar_row(value)
        top = min(max(row - text_rows // 2, map_top - 4), height - text_rows)
        if label_tops and (value, label) in marks:
            top = max(top, label_tops[-1] + text_rows + 4)
        elif any(abs(top - taken) < text_rows + 4 for taken in label_tops):
            continue
        label_tops.append(top)
        length = bar_width + 6 if (value, label) in marks else 6
        canvas[row, bar_left + bar_width - length + 6:bar_left + bar_width + 6] = BLACK
        draw_text(canvas, label, bar_left + bar_width + 10, top)

    # legend
    row = map_top + map_height + 12
    draw_frame(canvas, MARGIN, row, MARGIN + 17, row + 15, BLACK)
    draw_frame(canvas, MARGIN + 1, row + 1, MARGIN + 16, row + 14, WHITE)
    canvas[row + 7:row + 10, MARGIN + 7:MARGIN + 10] = BLACK
    canvas[row + line_height:row + line_height + 16, MARGIN:MARGIN + 18] = GREY
    for index, label in enumerate(legend):
        draw_text(canvas, label, MARGIN + 26 if index < 2 else MARGIN, row + index * line_height)

    note = (f"Generated by scripts/drop_map.py from sign-off's ir/{net}.voltage.csv of run {run}, "
            f"bumps from {power_toml}")
    pictures.append((f"{out_prefix}_{net}.png", canvas, note))

    print(f"{run} {net}: worst {worst_drop * 1000:.1f} mV "
          f"({worst_drop / supply * 100:.1f}%), median {numpy.median(points[:, 2]) * 1000:.1f} mV, "
          f"{over:.1f}% of pins over {LIMIT_PCT}% ({limit * 1000:.1f} mV), {len(bumps)} bumps")

for path, canvas, note in pictures:
    write_png(path, canvas, note)
