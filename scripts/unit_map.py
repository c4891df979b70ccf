#!/usr/bin/env python3
"""Unit map of a placed DEF: a PNG with each unit in its own colour, and where each unit sits."""

import argparse
import re
import struct
import sys
import zlib

UNITS = [
    ("lane 0", r"g_lane\\?\[0\\?\]", (230, 60, 60)),
    ("lane 1", r"g_lane\\?\[1\\?\]", (60, 160, 230)),
    ("lane 2", r"g_lane\\?\[2\\?\]", (80, 200, 80)),
    ("lane 3", r"g_lane\\?\[3\\?\]", (200, 120, 40)),
    ("level selector", r"u_level_sel", (240, 200, 40)),
    ("bank slices", r"g_bank", (170, 90, 220)),
    ("fill", r"u_fill", (40, 220, 220)),
    ("packer", r"u_packer", (250, 140, 200)),
    ("frame sequencer", r"u_frame_seq", (150, 150, 60)),
    ("APB and configuration", r"u_(apb_regs|cfg_cdc)", (255, 255, 255)),
    ("clock control", r"u_clock_ctrl", (255, 80, 0)),
]
OTHER = (90, 90, 90)
MACRO = (40, 40, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
    except OSError as error:
        print(f"missing input: {error}")
        return 1
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        print("no DIEAREA in the DEF")
        return 1
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

    width = int(die_width * args.scale) + 1
    height = int(die_height * args.scale) + 1
    pixels = bytearray(width * height * 3)
    stats = {name: [0, 0.0, 0.0, 1e9, 1e9, -1e9, -1e9] for name, _, _ in UNITS}
    compiled = [(name, re.compile(regex), colour) for name, regex, colour in UNITS]
    macros = []
    for match in pattern.finditer(components):
        name, master = match.group(1), match.group(2)
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        if master.startswith("fakeram"):
            macros.append((master, x, y))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = OTHER
        for unit, regex, unit_colour in compiled:
            if regex.match(name):
                colour = unit_colour
                entry = stats[unit]
                entry[0] += 1
                entry[1] += x
                entry[2] += y
                entry[3] = min(entry[3], x)
                entry[4] = min(entry[4], y)
                entry[5] = max(entry[5], x)
                entry[6] = max(entry[6], y)
                break
        column = int(x * args.scale)
        row = height - 1 - int(y * args.scale)
        for dy in (0, 1):
            for dx in (0, 1):
                if 0 <= row - dy < height and 0 <= column + dx < width:
                    offset = ((row - dy) * width + column + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    # Macro outlines from their sizes
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_64x256": (33.25, 46.8)}
    for master, x, y in macros:
        macro_width, macro_height = sizes.get(master, (0, 0))
        for row in range(height - 1 - int((y + macro_height) * args.scale), height - int(y * args.scale)):
            for column in range(int(x * args.scale), int((x + macro_width) * args.scale)):
                if 0 <= row < height and 0 <= column < width:
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes(MACRO)
    write_png(args.png, width, height, pixels)

    with open(args.report, "w") as report:
        report.write(f"die {die_width:.1f} x {die_height:.1f} um, {len(macros)} macros\n")
        report.write(f"{'unit':24s} {'cells':>7s} {'centre x':>9s} {'centre y':>9s} {'x from':>7s} {'x to':>7s} {'y from':>7s} {'y to':>7s} colour\n")
        for name, _, colour in UNITS:
            count, sum_x, sum_y, min_x, min_y, max_x, max_y = stats[name]
            if not count:
                continue
            report.write(f"{name:24s} {count:7d} {sum_x / count:9.1f} {sum_y / count:9.1f} {min_x:7.1f} {max_x:7.1f} "
                         f"{min_y:7.1f} {max_y:7.1f} rgb{colour}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
