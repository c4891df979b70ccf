#!/usr/bin/env python3
"""Draw a box at every spare island on the layout picture."""

import argparse
import csv
import struct
import subprocess
import sys

# An island is about 3 um across, a few pixels in the README picture, so its box is larger
BOX_UM = 8.0


def die_area(def_path):
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units and len(words) == 6:
                return [int(word) / units for word in words[1:5]]
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"{def_path}: no units or rectangular DIEAREA in the header")


def png_size(png_path):
    with open(png_path, "rb") as png_file:
        header = png_file.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
        sys.exit(f"{png_path}: not a PNG file")
    return struct.unpack(">II", header[16:24])


def island_centres(list_path):
    corners = {}
    with open(list_path) as list_file:
        for row in csv.reader(list_file, delimiter="\t"):
            if not row or row[0].startswith("#"):
                continue
            island, x, y = row[2], float(row[3]), float(row[4])
            low_x, low_y, high_x, high_y = corners.get(island, (x, y, x, y))
            corners[island] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    return {island: ((low_x + high_x) / 2, (low_y + high_y) / 2)
            for island, (low_x, low_y, high_x, high_y) in corners.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the picture, for its die area")
    parser.add_argument("spare_list", help="spares.tsv of the spare stage")
    parser.add_argument("picture", help="picture of exactly the die area")
    parser.add_argument("output")
    args = parser.parse_args()

    die_x0, die_y0, die_x1, die_y1 = die_area(args.def_file)
    width, height = png_size(args.picture)
    scale = width / (die_x1 - die_x0)
    if abs((die_y1 - die_y0) * scale - height) > 1.5:
        sys.exit(f"{args.picture}: {width} x {height} px does not show the die alone")

    # Box per island
    centres = island_centres(args.spare_list)
    if not centres:
        sys.exit(f"{args.spare_list}: no spares")
    half = BOX_UM / 2 * scale
    boxes = []
    for x, y in centres.values():
        column = (x - die_x0) * scale
        row = (die_y1 - y) * scale
        boxes.append(f"rectangle {column - half:.1f},{row - half:.1f} {column + half:.1f},{row + half:.1f}")
    shapes = " ".join(boxes)

    # White line on a black edge, so the boxes show on the routing and on the macros alike
    subprocess.run(["convert", args.picture, "-fill", "none",
                    "-stroke", "black", "-strokewidth", "5", "-draw", shapes,
                    "-stroke", "white", "-strokewidth", "3", "-draw", shapes,
                    args.output], check=True)
    print(f"{args.output}: {len(centres)} islands marked")


if __name__ == "__main__":
    main()
