#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

ASPECT_TOLERANCE = 0.01
UTILIZATION_BAND = (0.46, 0.64)
DENSITY_WINDOW_UM = 40.0
# Global placement stops at 10% overflow, so a window may stand a little above the target.
DENSITY_TOLERANCE = 0.05
PIN_SIDES = {
    "west": ["clk_core", "clk_apb", "rst_core_n", "rst_apb_n", "div_sync", "scan_mode", "scan_en", "apb_*", "irq"],
    "east": ["scan_in*", "scan_out*"],
    "north": ["axi_*"],
    "south": ["pix_*", "disp_vsync"],
}
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class Failure(Exception):
    pass


def read_settings(path):
    values = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+([\w.\-]+)\s*$", line)
            if found:
                values[found[1]] = found[2]
    needed = ["utilization", "aspect", "halo_x", "halo_y", "signal_layers", "clock_layers", "place_density"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failure(f"{path} does not set {', '.join(missing)}")
    return values


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise Failure(f"no LEF macro sizes found in {folder}")
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [], "pins": {}}
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise Failure(f"{path} has no COMPONENTS section")
    for entry in components[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise Failure(f"unplaced or unread component in {path}: {entry.strip()[:80]}")
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise Failure(f"{path} has no PINS section")
    for entry in pins[1].split(";"):
        if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))\b", entry):
            continue
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place and layer:
            layout["pins"][name[1]] = (int(place[1]) / scale, int(place[2]) / scale, layer[1])
        elif name:
            raise Failure(f"pin {name[1]} is not placed")
    return layout


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        raise Failure(f"unknown layer {name}")
    return int(found[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--report")
    args = parser.parse_args()

    lines, faults = [], []

    def result(name, ok, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            faults.append(name)

    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    layout = read_def(args.def_file)

    # Outline
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    result("aspect", abs(aspect / float(settings["aspect"]) - 1) <= ASPECT_TOLERANCE,
           f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1")
    if not layout["rows"]:
        raise Failure("the DEF has no rows")
    core = [min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"])]

    # Cells and macros
    macros, cells = [], []
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            raise Failure(f"no LEF size for {master} ({name})")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        (macros if master.startswith("fakeram") else cells).append((name, master, box, orient))
    row_height = sizes[next(master for _, master, _, _ in cells if master.startswith("TAPCELL"))][1]
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in macros)
    utilization = (cell_area + macro_area) / core_area
    low, high = UTILIZATION_BAND
    result("utilization", low <= utilization <= high,
           f"{100 * utilization:.1f}% placed (cells, taps and macros over the core), "
           f"target {100 * float(settings['utilization']):.0f}% after clock tree and repair growth")

    # Macro rows, orientation and flush edges
    banks = [m for m in macros if m[1] == "fakeram_256x128"]
    outputs = [m for m in macros if m[1] == "fakeram7_64x256"]
    result("macro_count", len(banks) == 18 and len(outputs) == 2, f"{len(banks)} ring banks, {len(outputs)} output macros")
    rotated = [m[0] for m in macros if m[3] not in ORIENTATIONS]
    result("macro_rotation", not rotated, "no macro rotated" if not rotated else f"rotated: {', '.join(rotated)}")
    upper = [m for m in banks if abs(m[2][3] - core[3]) < 0.5]
    lower = [m for m in banks if abs(m[2][1] - core[1]) < 0.5]
    result("bank_rows", len(upper) == 10 and len(lower) == 8,
           f"{len(upper)} banks flush with the north edge, {len(lower)} with the south edge")
    wrong = [f"{m[0]} {ORIENTATIONS.get(m[3], m[3])}" for m in upper if m[3] not in ("N", "FN")]
    wrong += [f"{m[0]} {ORIENTATIONS.get(m[3], m[3])}" for m in lower if m[3] not in ("S", "FS")]
    wrong += [f"{m[0]} {ORIENTATIONS.get(m[3], m[3])}" for m in outputs if m[3] not in ("N", "FN") or abs(m[2][1] - core[1]) > 0.5]
    result("macro_orientation", not wrong, "upper R0/MY, lower MX/R180, outputs on the south edge" if not wrong
           else "; ".join(wrong))
    # Pins east (MY, R180) must face a bank with pins west (R0, MX) across a channel.
    facing_faults = []
    for row in (upper, lower, outputs):
        ordered = sorted(row, key=lambda m: m[2][0])
        east_facing = [m for m in ordered if m[3] in ("FN", "S")]
        for left in east_facing:
            right = next((m for m in ordered if m[2][0] >= left[2][2] - 0.01), None)
            if right is None or right[3] not in ("N", "FS") or right[2][0] - left[2][2] < 4 * float(settings["halo_x"]):
                facing_faults.append(left[0])
        if len(east_facing) * 2 != len(ordered):
            facing_faults.append(f"{len(east_facing)} east-facing of {len(ordered)} in a row")
    result("facing_pairs", not facing_faults, "every macro faces its partner across a channel" if not facing_faults
           else "; ".join(facing_faults))

    # Keep-outs
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    intruders = []
    overlaps = []
    for index, (name, _, box, _) in enumerate(macros):
        keep = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell, _, cbox, _ in cells:
            if cbox[0] < keep[2] - 1e-3 and cbox[2] > keep[0] + 1e-3 and cbox[1] < keep[3] - 1e-3 and cbox[3] > keep[1] + 1e-3:
                intruders.append(f"{cell} in the keep-out of {name}")
        for other, _, obox, _ in macros[index + 1:]:
            if box[0] < obox[2] - 1e-3 and box[2] > obox[0] + 1e-3 and box[1] < obox[3] - 1e-3 and box[3] > obox[1] + 1e-3:
                overlaps.append(f"{name} overlaps {other}")
    result("keep_outs", not intruders and not overlaps,
           f"no cell within {halo_x} x {halo_y} um of a macro, no macro overlap" if not intruders and not overlaps
           else "; ".join((overlaps + intruders)[:5]) + f" ({len(overlaps) + len(intruders)} in all)")

    # Density in windows over the rows
    step = DENSITY_WINDOW_UM
    columns, rows_count = int((core[2] - core[0]) // step) + 1, int((core[3] - core[1]) // step) + 1
    free = [[0.0] * columns for _ in range(rows_count)]
    used = [[0.0] * columns for _ in range(rows_count)]

    def spread(box, grid):
        for j in range(max(0, int((box[1] - core[1]) // step)), min(rows_count, int((box[3] - core[1]) // step) + 1)):
            for i in range(max(0, int((box[0] - core[0]) // step)), min(columns, int((box[2] - core[0]) // step) + 1)):
                wx = min(box[2], core[0] + (i + 1) * step) - max(box[0], core[0] + i * step)
                wy = min(box[3], core[1] + (j + 1) * step) - max(box[1], core[1] + j * step)
                if wx > 0 and wy > 0:
                    grid[j][i] += wx * wy

    for x, y, length in layout["rows"]:
        spread((x, y, x + length, y + row_height), free)
    for _, _, box, _ in cells:
        spread(box, used)
    densities = [(used[j][i] / free[j][i], i, j) for j in range(rows_count) for i in range(columns)
                 if free[j][i] > 0.25 * step * step]
    worst, i, j = max(densities)
    limit = float(settings["place_density"])
    result("density", worst <= limit + DENSITY_TOLERANCE,
           f"densest {step:.0f} um window {100 * worst:.1f}% at ({core[0] + i * step:.0f}, {core[1] + j * step:.0f}) um, "
           f"placement target {100 * limit:.0f}%")

    # Pin sides
    side_faults = []
    counted = 0
    for port, (x, y, layer) in layout["pins"].items():
        base = re.sub(r"\[\d+\]$", "", port)
        expected = next((side for side, patterns in PIN_SIDES.items()
                         if any(re.fullmatch(p.replace("*", ".*"), base) for p in patterns)), None)
        actual = "west" if x <= x0 + 0.5 else "east" if x >= x1 - 0.5 else "south" if y <= y0 + 0.5 else "north" if y >= y1 - 0.5 else "inside"
        counted += 1
        if expected is None or expected != actual:
            side_faults.append(f"{port} on {actual}, expected {expected}")
        if layer_number(layer) > 7:
            side_faults.append(f"{port} on {layer}")
    result("pin_sides", not side_faults and counted > 0,
           f"{counted} pins on their interface's edge" if not side_faults else "; ".join(side_faults[:5]) + f" ({len(side_faults)} in all)")

    # Routing layers
    layers_ok = all(layer_number(settings[key].split("-")[1]) <= 7 and layer_number(settings[key].split("-")[0]) >= 1
                    for key in ("signal_layers", "clock_layers"))
    result("routing_layers", layers_ok, f"signal {settings['signal_layers']}, clock {settings['clock_layers']}")

    # Scan
    plain = [c[0] for c in cells if c[1].startswith("DFFHQN")]
    scan = [c for c in cells if c[1].startswith("SDFH")]
    lockups = [c for c in cells if c[0].startswith("scan_lockup_") and re.match(r"(DLL|DHL)x", c[1])]
    others = sorted({c[1] for c in cells if re.match(r"(DFF|SDF|DHL|DLL)", c[1]) and not c[1].startswith("SDFH")
                     and c not in lockups})
    async_only = all(master.startswith("DFFASRHQN") for master in others)
    result("scan_swap", not plain and scan and async_only,
           f"{len(scan)} SDFH flops, {len(lockups)} lockup latches, {len(plain)} DFFHQN left, "
           f"other flops: {', '.join(others) or 'none'}")

    lines.append(f"{'FAIL' if faults else 'PASS'} floorplan: {len(faults)} of {len(lines)} checks failed")
    output = "\n".join(lines)
    print(output)
    if args.report:
        with open(args.report, "w") as out:
            out.write(output + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, StopIteration) as fault:
        print(f"FAIL floorplan: {fault}")
        sys.exit(1)
