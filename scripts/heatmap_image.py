#!/usr/bin/env python3
"""Routing congestion heat map (gcell usage in percent) as a PPM image, with
the macros outlined from the stage's DEF."""
import argparse
import csv
import re
import sys


def colour(value):
    # blue below 50%, through green and yellow, to red at 100% and above
    t = max(0.0, min(1.0, (value - 50.0) / 50.0))
    if value < 50.0:
        shade = int(40 + 120 * value / 50.0)
        return (0, 0, shade)
    if t < 0.5:
        return (int(510 * t), 200, 0)
    return (255, int(200 * (1.0 - 2.0 * (t - 0.5))), 0)


def macro_boxes(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {"fakeram7_128x64": (16.72, 21.6), "fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}
    boxes = []
    for match in re.finditer(r"- \S+ (fakeram\w+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    cells = []
    with open(args.heatmap) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
    if not cells:
        sys.exit("heatmap_image: no gcells in " + args.heatmap)
    width_um = max(cell[2] for cell in cells)
    height_um = max(cell[3] for cell in cells)
    width = int(width_um * args.scale) + 1
    height = int(height_um * args.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            row = pixels[height - 1 - py]
            for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                row[px] = rgb
    for x0, y0, x1, y1 in macro_boxes(args.def_file):
        left, right = int(x0 * args.scale), min(width - 1, int(x1 * args.scale))
        bottom, top = int(y0 * args.scale), min(height - 1, int(y1 * args.scale))
        for px in range(left, right + 1):
            pixels[height - 1 - bottom][px] = pixels[height - 1 - top][px] = (255, 255, 255)
        for py in range(bottom, top + 1):
            pixels[height - 1 - py][left] = pixels[height - 1 - py][right] = (255, 255, 255)
    with open(args.out, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        for row in pixels:
            handle.write(bytes(channel for rgb in row for channel in rgb))

    values = sorted(cell[4] for cell in cells)
    over90 = sum(1 for value in values if value >= 90.0)
    over100 = sum(1 for value in values if value > 100.0)
    print("gcells %d, max %.1f%%, at or above 90%%: %d, above 100%%: %d" % (len(values), values[-1], over90, over100))


if __name__ == "__main__":
    main()
