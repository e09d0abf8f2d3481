#!/usr/bin/env python3
"""Static IR drop map of each rail from a sign-off run's ir/NET.voltage.csv."""

import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy as np

# 3x5 glyphs, rows top to bottom, three bits a row
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "-": "000000111000000", ":": "000010000010000", " ": "000000000000000",
    "A": "010101111101101", "B": "110101110101110", "C": "111100100100111",
    "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "111100101101111", "I": "111010010010111", "K": "101101110101101",
    "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "111101101101111", "P": "111101111100100", "R": "110101110101101",
    "S": "111100111001111", "T": "111010010010010", "U": "101101101101111",
    "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "/": "001001010100100",
    "(": "010100100100010", ")": "010001001001010", "=": "000111000111000",
}

BACKGROUND = (40, 40, 40)
OVER_LIMIT = (230, 0, 200)


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the limit."""
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 160, 200)), (0.6, (40, 190, 60)),
             (0.8, (240, 220, 0)), (1.0, (230, 40, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw_text(image, x, y, text, scale=2, rgb=(255, 255, 255)):
    for char in text.upper():
        bits = GLYPHS.get(char, GLYPHS[" "])
        for row in range(5):
            for column in range(3):
                if bits[row * 3 + column] == "1":
                    y0, x0 = y + row * scale, x + column * scale
                    image[y0:y0 + scale, x0:x0 + scale] = rgb
        x += 4 * scale
    return x


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_rail(path, supply, ground):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    volts = np.array(volts)
    drop = volts if ground else supply - volts
    return np.array(xs), np.array(ys), drop / supply * 100.0


def rail_panel(name, xs, ys, drop, limit, bins, width_px):
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    step = (x1 - x0) / bins
    columns = bins
    rows = max(1, int(np.ceil((y1 - y0) / step)))
    grid = np.full((rows, columns), np.nan)
    column = np.minimum(((xs - x0) / step).astype(int), columns - 1)
    row = np.minimum(((ys - y0) / step).astype(int), rows - 1)
    for r, c, d in zip(row, column, drop):
        if np.isnan(grid[r, c]) or d > grid[r, c]:
            grid[r, c] = d

    pixel = max(1, width_px // columns)
    map_image = np.zeros((rows * pixel, columns * pixel, 3), dtype=np.uint8)
    for r in range(rows):
        for c in range(columns):
            value = grid[r, c]
            if np.isnan(value):
                rgb = BACKGROUND
            elif value > limit:
                rgb = OVER_LIMIT
            else:
                rgb = colour(value / limit)
            top = (rows - 1 - r) * pixel
            map_image[top:top + pixel, c * pixel:(c + 1) * pixel] = rgb

    # Worst point
    worst = int(np.argmax(drop))
    wx = int((xs[worst] - x0) / step * pixel)
    wy = map_image.shape[0] - 1 - int((ys[worst] - y0) / step * pixel)
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            px, py = wx + dx, wy + dy
            if 0 <= px < map_image.shape[1] and 0 <= py < map_image.shape[0]:
                map_image[py, px] = (255, 255, 255)

    # Title, map and scale bar with the limit
    margin = 10
    title_height = 30
    bar_height = 46
    panel = np.zeros((title_height + map_image.shape[0] + bar_height, map_image.shape[1] + 2 * margin, 3),
                     dtype=np.uint8)
    panel[:] = (0, 0, 0)
    draw_text(panel, margin, 8, f"{name} WORST {drop.max():.3f}% AT ({xs[worst]:.0f} {ys[worst]:.0f}) UM"
              f"  LIMIT {limit:g}%")
    panel[title_height:title_height + map_image.shape[0], margin:margin + map_image.shape[1]] = map_image
    bar_top = title_height + map_image.shape[0] + 8
    bar_width = map_image.shape[1] * 3 // 4
    for px in range(bar_width):
        panel[bar_top:bar_top + 12, margin + px] = colour(px / (bar_width - 1))
    panel[bar_top:bar_top + 12, margin + bar_width:margin + bar_width + 30] = OVER_LIMIT
    panel[bar_top - 3:bar_top + 15, margin + bar_width - 1:margin + bar_width + 1] = (255, 255, 255)
    draw_text(panel, margin, bar_top + 18, "0%")
    draw_text(panel, margin + bar_width - 30, bar_top + 18, f"{limit:g}%")
    draw_text(panel, margin + bar_width + 40, bar_top + 2, "OVER LIMIT")
    return panel


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="the run's ir/ folder")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts (0.7 at ASAP7 TT)")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="load factor on the run's power; static drop scales with it exactly")
    parser.add_argument("--bins", type=int, default=150, help="bins across the width")
    parser.add_argument("--width", type=int, default=600, help="map width in pixels")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    panels = []
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = args.ir_dir / f"{rail}.voltage.csv"
        xs, ys, drop = read_rail(path, args.supply, ground)
        if len(drop) == 0:
            raise SystemExit(f"{path}: no points")
        drop = drop * args.scale
        print(f"{rail} at {args.scale:g}x: {len(drop)} points, worst {drop.max():.3f}% "
              f"({drop.max() * args.supply * 10:.2f} mV), limit {args.limit:g}%")
        panels.append(rail_panel(f"{rail} AT {args.scale:g}X", xs, ys, drop, args.limit, args.bins, args.width))

    width = max(panel.shape[1] for panel in panels)
    image = np.zeros((sum(panel.shape[0] for panel in panels), width, 3), dtype=np.uint8)
    top = 0
    for panel in panels:
        image[top:top + panel.shape[0], :panel.shape[1]] = panel
        top += panel.shape[0]
    write_png(args.out, image)


if __name__ == "__main__":
    main()
