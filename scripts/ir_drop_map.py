#!/usr/bin/env python3
"""Drop map of both rails from the sign-off's IR outputs (ir/VDD.voltage.csv and ir/VSS.voltage.csv)."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

GLYPHS = {
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
}

# Colour stops from no drop to the limit; above the limit is magenta
STOPS = np.array([[0.0, 20, 20, 90], [0.25, 0, 110, 200], [0.5, 0, 170, 90], [0.75, 240, 200, 0], [1.0, 220, 40, 30]])
EMPTY = (45, 45, 45)
OVER = (255, 0, 255)


def read_drops(path, supply, macro_pattern):
    points = []
    macros = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            point = (float(row["X location"]), float(row["Y location"]), abs(supply - float(row["Voltage"])) * 1000.0)
            points.append(point)
            if re.search(macro_pattern, row["Instance"]):
                macros.append(point)
    return np.array(points), macros


def colour(fraction):
    channels = [np.interp(fraction, STOPS[:, 0], STOPS[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1)


def panel(points, width, height, scale, limit_mv):
    columns, rows = int(np.ceil(width)), int(np.ceil(height))
    worst = np.full((rows, columns), -1.0)
    xs = np.clip(points[:, 0].astype(int), 0, columns - 1)
    ys = np.clip(points[:, 1].astype(int), 0, rows - 1)
    np.maximum.at(worst, (ys, xs), points[:, 2])
    image = colour(np.clip(worst / limit_mv, 0, 1))
    image[worst < 0] = EMPTY
    image[worst > limit_mv] = OVER
    image = np.repeat(np.repeat(image[::-1], scale, axis=0), scale, axis=1)
    return image.astype(np.uint8)


def outline(image, box, scale, height, shade):
    x0, y0, x1, y1 = (int(round(value * scale)) for value in (box[0], height - box[3], box[2], height - box[1]))
    rows, columns = image.shape[:2]
    x0, x1 = max(x0, 0), min(x1, columns - 1)
    y0, y1 = max(y0, 0), min(y1, rows - 1)
    if x0 >= x1 or y0 >= y1:
        return
    image[y0, x0:x1 + 1] = shade
    image[y1, x0:x1 + 1] = shade
    image[y0:y1 + 1, x0] = shade
    image[y0:y1 + 1, x1] = shade


def text(image, string, left, top, size=3, shade=(255, 255, 255)):
    for glyph in string:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * size, left + column * size
                    image[y:y + size, x:x + size] = shade
        left += 6 * size


def write_png(path, image):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("picture")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="% of the supply, the top of the colour scale")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-pad", type=float, default=16.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    parser.add_argument("--macros", default=r"u_macro$", help="instances drawn as a 3 um square at their supply node")
    options = parser.parse_args()

    width, height = options.die
    limit_mv = options.supply * options.limit * 10.0
    panels = []
    for net, origin in (("VDD", options.bump_pitch / 2), ("VSS", 0.0)):
        points, macros = read_drops(f"{options.ir}/{net}.voltage.csv", options.supply if net == "VDD" else 0.0,
                                    options.macros)
        if len(points) == 0:
            sys.exit(f"{net}: no voltages in {options.ir}")
        image = panel(points, width, height, options.scale, limit_mv)
        for x, y, drop in macros:
            box = [int(round(value * options.scale)) for value in (x - 1.5, height - y - 1.5, x + 1.5, height - y + 1.5)]
            shade = OVER if drop > limit_mv else colour(min(drop / limit_mv, 1.0))
            image[box[1]:box[3], box[0]:box[2]] = shade
            outline(image, (x - 1.5, y - 1.5, x + 1.5, y + 1.5), options.scale, height, (255, 255, 255))
        half = options.bump_pad / 2
        centres = np.arange(origin, max(width, height) + half, options.bump_pitch)
        for x in centres:
            for y in centres:
                outline(image, (x - half, y - half, x + half, y + half), options.scale, height, (255, 255, 255))
        worst = points[np.argmax(points[:, 2])]
        print(f"{net}: worst {worst[2]:.1f} mV at ({worst[0]:.1f}, {worst[1]:.1f})")
        titled = np.full((image.shape[0] + 30, image.shape[1], 3), 0, np.uint8)
        titled[30:] = image
        text(titled, f"{net} {worst[2]:.1f} mV", 4, 4)
        panels.append(titled)

    gap = np.zeros((panels[0].shape[0], 8, 3), np.uint8)
    picture = np.concatenate([panels[0], gap, panels[1]], axis=1)

    # Colour bar from 0 to the limit, with the over-limit colour at its end
    bar = np.zeros((40, picture.shape[1], 3), np.uint8)
    span = picture.shape[1] // 2
    bar[6:18, 10:10 + span] = colour(np.linspace(0, 1, span))[None, :, :].astype(np.uint8)
    bar[6:18, 14 + span:34 + span] = OVER
    text(bar, "0", 10, 21, 2)
    text(bar, f"{limit_mv / 2:g}", 10 + span // 2 - 6, 21, 2)
    text(bar, f"{limit_mv:g} mV", span - 6, 21, 2)
    write_png(options.picture, np.concatenate([picture, bar], axis=0))


if __name__ == "__main__":
    main()
