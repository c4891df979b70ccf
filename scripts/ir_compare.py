#!/usr/bin/env python3
"""Static IR drop of two sign-off runs side by side: worst points, the load around them and the load by region."""
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_FIELDS = {
    "Corner": "corner",
    "Total power": "total_w",
    "Supply voltage": "supply_v",
    "Worstcase IR drop": "worst_v",
    "Average IR drop": "average_v",
    "Percentage drop": "worst_pct",
}
REPORT_FIGURES = ["die_width_um", "die_height_um", "power_mw", "macro_power_mw", "clock_power_mw",
                  "ir_drop_mv", "ir_drop_pct", "period_clk_core_ns", "bench_active_start_ns",
                  "bench_active_end_ns", "workload_energy_nj"]
SAME_Y_UM = 1e-4


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise Failure(f"{path}:{line}: not a finite number: {text!r}")
    return value


def read_text(path):
    with open(need(path)) as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "")


# Sign-off outputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures table ({error})") from None
    missing = [key for key in REPORT_FIGURES if key not in figures]
    if missing:
        raise Failure(f"{path}: figures lack {', '.join(missing)}")
    return {key: float(figures[key]) for key in REPORT_FIGURES}


def read_log(path):
    need(path)
    found = {}
    with open(path) as handle:
        for line in handle:
            key, colon, value = line.partition(":")
            if colon and key.strip() in LOG_FIELDS and LOG_FIELDS[key.strip()] not in found:
                found[LOG_FIELDS[key.strip()]] = value.split()[0] if value.split() else ""
    missing = [key for key, field in LOG_FIELDS.items() if field not in found]
    if missing:
        raise Failure(f"{path}: no IR report fields {', '.join(missing)}")
    log = {field: number(text, path, "IR report") for field, text in found.items() if field != "corner"}
    log["corner"] = found["corner"]
    return log


def tcl_setting(lines, name, path):
    for number_of_line, line in enumerate(lines, 1):
        if line.startswith(f"set ::so::{name} "):
            return number_of_line, line[len(f"set ::so::{name} "):].strip()
    raise Failure(f"{path}: no 'set ::so::{name}'")


# The solver script carries the loads (watts), the sheet resistances (ohms) and the feed points
# (sources, in database units) exactly as the solver took them.
def read_solver_script(path, scale):
    need(path)
    with open(path) as handle:
        lines = handle.read().split("\n")

    line, text = tcl_setting(lines, "volts", path)
    volts = number(text.strip('"'), path, line)

    line, text = tcl_setting(lines, "watts", path)
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    if not text.startswith("[list") or len(tokens) % 2:
        raise Failure(f"{path}:{line}: cannot read the watts list")
    watts = {}
    for name, value in zip(tokens[0::2], tokens[1::2]):
        watts[plain(name)] = number(value, path, line)

    line, text = tcl_setting(lines, "ohms", path)
    tokens = re.findall(r'"([^"]*)"', text)
    if len(tokens) % 2:
        raise Failure(f"{path}:{line}: cannot read the ohms list")
    ohms = {layer: number(value, path, line) for layer, value in zip(tokens[0::2], tokens[1::2])}

    line, text = tcl_setting(lines, "sources", path)
    item = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, (int(x0) + int(x1)) / 2 / scale, (int(y0) + int(y1)) / 2 / scale)
               for layer, x0, y0, x1, y1 in re.findall(item, text)]
    if not sources or re.sub(item, "", text).replace(" ", "") != "[list]":
        raise Failure(f"{path}:{line}: cannot read the sources list")

    commands = [re.sub(r'"/[^"]*"', '"PATH"', text) for text in lines
                if not text.startswith(("set ::so::watts ", "set ::so::sources "))]
    return {"volts": volts, "watts": watts, "ohms": ohms, "sources": sources, "commands": commands}


def read_voltages(path):
    need(path)
    names, layers, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        for line, row in enumerate(rows, 2):
            if len(row) != 6 or not row[0] or not row[2]:
                raise Failure(f"{path}:{line}: cannot parse {','.join(row)[:120]!r}")
            names.append(plain(row[0]))
            layers.append(row[2])
            xs.append(number(row[3], path, line))
            ys.append(number(row[4], path, line))
            volts.append(number(row[5], path, line))
    if not names:
        raise Failure(f"{path}: no nodes")
    return names, layers, np.array(xs), np.array(ys), np.array(volts)


def read_powers(path):
    need(path)
    cells, powers = {}, {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        for line, row in enumerate(rows, 2):
            if len(row) != 6 or not row[0] or not row[1]:
                raise Failure(f"{path}:{line}: cannot parse {chr(9).join(row)[:120]!r}")
            cells[row[0]] = row[1]
            powers[row[0]] = number(row[5], path, line)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, powers


# The table holds one line per resistor of the grid. Only the rail and vias through the given
# heights are kept, but every line is parsed.
def read_rail_currents(path, heights):
    need(path)
    segments = {height: [] for height in heights}
    vias = {height: [] for height in heights}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        for line, row in enumerate(rows, 2):
            if len(row) != 7 or not row[0] or not row[3]:
                raise Failure(f"{path}:{line}: cannot parse {','.join(row)[:120]!r}")
            x0, y0 = number(row[1], path, line), number(row[2], path, line)
            x1, y1 = number(row[4], path, line), number(row[5], path, line)
            current = number(row[6], path, line)
            for height in heights:
                if abs(y0 - height) > SAME_Y_UM or abs(y1 - height) > SAME_Y_UM:
                    continue
                if row[0] == row[3]:
                    segments[height].append((row[0], min(x0, x1), max(x0, x1), current))
                else:
                    vias[height].append((row[0], row[3], x1, current))
    return segments, vias


# Placed design

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, scale_option):
    need(path)
    scale = die = declared = None
    rows, components = [], {}
    grid = hashlib.sha256()
    section = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif line.lstrip().startswith("- "):
                    match = COMPONENT.match(line)
                    if not match:
                        raise Failure(f"{path}:{line_number}: cannot parse component {line.strip()[:100]!r}")
                    name, master, status, x, y = match.groups()
                    components[plain(name)] = (master, status, int(x), int(y))
            elif section == "SPECIALNETS":
                if line.startswith("END SPECIALNETS"):
                    section = None
                else:
                    grid.update(line.encode())
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [int(value) for point in points for value in point]
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise Failure(f"{path}:{line_number}: cannot parse row {line.strip()[:100]!r}")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, x + count * step, y))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                section = "COMPONENTS"
            elif line.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
    if scale is None or len(die or []) != 4 or not rows or declared is None:
        raise Failure(f"{path}: no UNITS, DIEAREA, ROW or COMPONENTS")
    if declared != len(components):
        raise Failure(f"{path}: {declared} components declared, {len(components)} placed ones read")
    if scale_option and scale_option != scale:
        raise Failure(f"{path}: {scale} database units per um, not {scale_option}")
    return {"scale": scale, "die": [value / scale for value in die], "rows": rows, "components": components,
            "grid": grid.hexdigest()}


def row_areas(design):
    scale = design["scale"]
    heights = sorted({y for _, _, y in design["rows"]})
    steps = [high - low for low, high in zip(heights, heights[1:])]
    row_height = max(set(steps), key=steps.count) if steps else 0
    by_span = {}
    for x0, x1, y in design["rows"]:
        by_span.setdefault((x0, x1), set()).add(y)
    areas = []
    for (x0, x1), ys in by_span.items():
        ys = sorted(ys)
        start = previous = ys[0]
        for y in ys[1:] + [None]:
            if y is not None and y - previous == row_height:
                previous = y
                continue
            areas.append([x0 / scale, x1 / scale, start / scale, (previous + row_height) / scale])
            if y is not None:
                start = previous = y
    return areas


# Rows that span nine tenths of the die form the centre band, cut in thirds. The other row areas
# take the side of the band they lie on and their x span.
def name_areas(areas, die):
    width = die[2] - die[0]
    band = [area for area in areas if area[1] - area[0] >= 0.9 * width]
    named = []
    if band:
        bottom, top = min(area[2] for area in band), max(area[3] for area in band)
        left = min(area[0] for area in band)
        third = (max(area[1] for area in band) - left) / 3
        for index, part in enumerate(("west", "middle", "east")):
            named.append((f"centre band {part}", left + index * third, left + (index + 1) * third, bottom, top))
    for x0, x1, y0, y1 in sorted(areas, key=lambda area: (area[2], area[0])):
        if band and x1 - x0 >= 0.9 * width:
            continue
        side = "rows" if not band else "north" if y0 >= bottom else "south" if y1 <= top else "beside band"
        named.append((f"{side} x {x0:.1f}-{x1:.1f} y {y0:.1f}-{y1:.1f}", x0, x1, y0, y1))
    return named


def grid_areas(xs, ys):
    columns = [xs.min(), xs.min() + (xs.max() - xs.min()) / 3, xs.max() - (xs.max() - xs.min()) / 3, xs.max()]
    rows = [ys.min(), ys.min() + (ys.max() - ys.min()) / 3, ys.max() - (ys.max() - ys.min()) / 3, ys.max()]
    named = []
    for row, vertical in enumerate(("south", "middle", "north")):
        for column, horizontal in enumerate(("west", "centre", "east")):
            named.append((f"{vertical} {horizontal}", columns[column], columns[column + 1], rows[row], rows[row + 1]))
    return named


# Reading one run

def read_run(folder, nets, def_path, scale_option, label):
    print(f"reading {label}: {folder}", file=sys.stderr)
    run = {"folder": folder, "report": read_report(folder), "nets": {}}
    run["design"] = read_def(def_path, scale_option) if def_path else None
    scale = run["design"]["scale"] if run["design"] else scale_option or 1000
    run["cells"], run["powers"] = read_powers(os.path.join(folder, "power", "instances.tsv"))
    for net in nets:
        solver = read_solver_script(os.path.join(folder, "ir", f"{net}.tcl"), scale)
        log = read_log(os.path.join(folder, "ir", f"{net}.log"))
        names, layers, xs, ys, volts = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"))
        unknown = [name for name in solver["watts"] if name not in run["cells"]]
        if unknown:
            raise Failure(f"{folder}: {len(unknown)} loaded instances of {net} are not in power/instances.tsv, "
                          f"such as {unknown[0]}")
        unplaced = set(solver["watts"]) - set(names)
        if unplaced:
            raise Failure(f"{folder}: {len(unplaced)} loaded instances of {net} have no node in the voltage table")
        drops = np.abs(volts - log["supply_v"])
        worst = float(drops.max())
        if abs(worst - log["worst_v"]) > 0.01 * log["worst_v"] + 1e-6:
            raise Failure(f"{folder}: worst drop of {net} is {worst * 1e3:.3f} mV in the voltage table "
                          f"but {log['worst_v'] * 1e3:.3f} mV in the log")
        for _, x, y in solver["sources"]:
            if not (0 <= x <= run["report"]["die_width_um"] and 0 <= y <= run["report"]["die_height_um"]):
                raise Failure(f"{folder}: {net} source ({x}, {y}) lies outside the die; check the database units")
        loads = np.array([solver["watts"].get(name, 0.0) for name in names])

        # Sign-off adds the macro power budgets to the solver loads, so a load above the power table marks a macro.
        budgeted = np.array([solver["watts"].get(name, 0.0) > run["powers"][name] + 1e-9 for name in names])
        run["nets"][net] = {"solver": solver, "log": log, "names": names, "layers": layers, "xs": xs, "ys": ys,
                            "drops": drops, "loads": loads, "macros": budgeted}
    if run["design"]:
        placed = set(run["design"]["components"])
        names = set(run["nets"][nets[0]]["names"])
        if placed != names:
            raise Failure(f"{def_path} does not match {folder}: {len(placed - names)} components without a node, "
                          f"{len(names - placed)} nodes without a component")
    return run


# Analysis

def bumps_of(sources):
    points = np.array([(x, y) for _, x, y in sources])
    gaps = np.hypot(*(points[:, None, :] - points[None, :, :]).transpose(2, 0, 1))
    np.fill_diagonal(gaps, np.inf)
    reach = 1.5 * gaps.min()
    group = list(range(len(points)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, second in zip(*np.nonzero(gaps <= reach)):
        group[root(first)] = root(second)
    members = {}
    for index in range(len(points)):
        members.setdefault(root(index), []).append(points[index])
    return [np.mean(points_of_bump, axis=0) for points_of_bump in members.values()]


def worst_node(data, run):
    index = int(np.argmax(data["drops"]))
    x, y = data["xs"][index], data["ys"][index]
    at_node = np.nonzero((np.abs(data["xs"] - x) < SAME_Y_UM) & (np.abs(data["ys"] - y) < SAME_Y_UM))[0]
    heaviest = max(at_node, key=lambda other: data["loads"][other])
    name = data["names"][heaviest]
    return {"index": index, "x": x, "y": y, "layer": data["layers"][index], "drop": data["drops"][index],
            "name": name, "cell": run["cells"][name], "load": data["loads"][heaviest]}


def load_within(data, mask, run):
    total = float(data["loads"][mask].sum())
    heaviest = None
    if mask.any():
        index = np.nonzero(mask)[0][int(np.argmax(data["loads"][mask]))]
        heaviest = (data["names"][index], run["cells"][data["names"][index]], float(data["loads"][index]))
    return int(mask.sum()), total, heaviest


def rail_feed(point, segments, vias):
    rail_layers = {layer for layer, low, high, _ in segments if low - SAME_Y_UM <= point["x"] <= high + SAME_Y_UM}
    spans = sorted((low, high) for layer, low, high, _ in segments if layer in rail_layers)
    west = east = point["x"]
    for low, high in spans:
        if low <= east + 1e-3 and high > east:
            east = high
    for low, high in sorted(spans, key=lambda span: -span[1]):
        if high >= west - 1e-3 and low < west:
            west = low
    feeds = [(x, lower, upper, current) for lower, upper, x, current in vias
             if (lower in rail_layers) != (upper in rail_layers) and west - 1e-3 <= x <= east + 1e-3]
    west_feed = max((feed for feed in feeds if feed[0] <= point["x"]), default=None, key=lambda feed: feed[0])
    east_feed = min((feed for feed in feeds if feed[0] >= point["x"]), default=None, key=lambda feed: feed[0])
    return sorted(rail_layers), (west, east), west_feed, east_feed


def describe_feed(feed, point, data):
    if feed is None:
        return "none on the rail"
    x, lower, upper, current = feed
    near = np.nonzero((np.abs(data["ys"] - point["y"]) < SAME_Y_UM) & (np.abs(data["xs"] - x) <= 0.5))[0]
    text = f"{lower}-{upper} at x {x:.3f} ({abs(x - point['x']):.2f} um), {current * 1e6:.1f} uA"
    if len(near):
        closest = near[int(np.argmin(np.abs(data["xs"][near] - x)))]
        text += f", rail drop there {data['drops'][closest] * 1e3:.2f} mV"
    return text


def worst_point_report(run, net, radii, rail, other):
    data = run["nets"][net]
    solver = data["solver"]
    volts = solver["volts"]
    point = worst_node(data, run)
    print(f"  worst node {point['layer']} ({point['x']:.3f}, {point['y']:.3f}): "
          f"{point['drop'] * 1e3:.3f} mV, {100 * point['drop'] / volts:.3f}% of {volts} V")
    print(f"  heaviest cell there: {point['name']} {point['cell']} {point['load'] * 1e6:.1f} uW")

    layers, (west, east), west_feed, east_feed = rail_feed(point, *rail)
    print(f"  rail {'/'.join(layers)} at y {point['y']:.3f} runs x {west:.3f} to {east:.3f}")
    print(f"  feed via west: {describe_feed(west_feed, point, data)}")
    print(f"  feed via east: {describe_feed(east_feed, point, data)}")

    sources = np.array([(x, y) for _, x, y in solver["sources"]])
    distances = np.hypot(sources[:, 0] - point["x"], sources[:, 1] - point["y"])
    nearest_source = solver["sources"][int(np.argmin(distances))]
    bumps = sorted(bumps_of(solver["sources"]), key=lambda bump: math.hypot(bump[0] - point["x"], bump[1] - point["y"]))
    print(f"  nearest source {nearest_source[0]} ({nearest_source[1]:.2f}, {nearest_source[2]:.2f}), "
          f"{distances.min():.1f} um; nearest bump centre ({bumps[0][0]:.2f}, {bumps[0][1]:.2f}), "
          f"{math.hypot(bumps[0][0] - point['x'], bumps[0][1] - point['y']):.1f} um, of {len(bumps)} bumps")

    # Macros are placed at their centre in the voltage table, so they are counted apart.
    reach = np.hypot(data["xs"] - point["x"], data["ys"] - point["y"])
    cells = ~data["macros"]
    for radius in radii:
        count, watts, heaviest = load_within(data, (reach <= radius) & cells, run)
        macros = data["macros"] & (reach <= radius)
        print(f"  within {radius:g} um: {count} cells, {watts * 1e3:.3f} mW, {watts / volts * 1e3:.3f} mA"
              + (f", heaviest {heaviest[0]} {heaviest[1]} {heaviest[2] * 1e6:.1f} uW" if heaviest else "")
              + (f"; {macros.sum()} macro centres, {data['loads'][macros].sum() * 1e3:.3f} mW" if macros.any() else ""))
    for label, chosen in (("point to nearest bump", bumps[:1]), ("point and its four nearest bumps", bumps[:4])):
        corners = np.array([(point["x"], point["y"])] + [tuple(bump) for bump in chosen])
        (x0, y0), (x1, y1) = corners.min(axis=0), corners.max(axis=0)
        inside = (data["xs"] >= x0) & (data["xs"] <= x1) & (data["ys"] >= y0) & (data["ys"] <= y1)
        count, watts, _ = load_within(data, inside & cells, run)
        macros = data["macros"] & inside
        print(f"  box of {label} x {x0:.1f}-{x1:.1f} y {y0:.1f}-{y1:.1f}: {count} cells, "
              f"{watts * 1e3:.3f} mW, {watts / volts * 1e3:.3f} mA"
              + (f"; {macros.sum()} macro centres, {data['loads'][macros].sum() * 1e3:.3f} mW" if macros.any() else ""))

    peer = other["nets"][net]
    spot = np.hypot(peer["xs"] - point["x"], peer["ys"] - point["y"])
    closest = int(np.argmin(spot))
    heaviest = load_within(peer, spot <= 2, other)[2]
    print(f"  same place in the other run: {peer['drops'][closest] * 1e3:.3f} mV at "
          f"({peer['xs'][closest]:.3f}, {peer['ys'][closest]:.3f}), heaviest cell within 2 um "
          + (f"{heaviest[1]} {heaviest[2] * 1e6:.1f} uW" if heaviest else "none"))
    return point


def top_nodes(run, net, count):
    data = run["nets"][net]
    keys = np.round(data["xs"] * 1e4).astype(np.int64) * 10**9 + np.round(data["ys"] * 1e4).astype(np.int64)
    order = np.argsort(-data["drops"], kind="stable")
    seen, shown = set(), 0
    for index in order:
        if keys[index] in seen:
            continue
        seen.add(keys[index])
        at_node = np.nonzero(keys == keys[index])[0]
        heaviest = max(at_node, key=lambda other: data["loads"][other])
        name = data["names"][heaviest]
        print(f"    {data['drops'][index] * 1e3:6.2f} mV  ({data['xs'][index]:8.3f}, {data['ys'][index]:8.3f})  "
              f"{run['cells'][name]:24s} {data['loads'][heaviest] * 1e6:6.1f} uW  {name}")
        shown += 1
        if shown == count:
            break


def region_table(runs, nets):
    first = runs[0]["nets"][nets[0]]
    if all(run["design"] for run in runs):
        areas = row_areas(runs[0]["design"])
        if row_areas(runs[1]["design"]) != areas:
            print("  note: the two DEFs have different rows; regions follow the first")
        named = name_areas(areas, runs[0]["design"]["die"])
        print("  regions from the DEF rows; cells by their placement, macros and other cells outside the rows by master")
    else:
        named = grid_areas(np.concatenate([run["nets"][net]["xs"] for run in runs for net in nets]),
                           np.concatenate([run["nets"][net]["ys"] for run in runs for net in nets]))
        print("  regions are thirds of the node span; cells by their supply node, macros by master")

    def assign(run, net):
        data = run["nets"][net]
        regions = []
        for index, name in enumerate(data["names"]):
            if run["design"]:
                _, _, x, y = run["design"]["components"][name]
                scale = run["design"]["scale"]
                x, y = (x + 1) / scale, (y + 1) / scale
            elif data["macros"][index]:
                regions.append(f"macros, {run['cells'][name]}")
                continue
            else:
                x, y = data["xs"][index], data["ys"][index]
            region = next((label for label, x0, x1, y0, y1 in named if x0 <= x <= x1 and y0 <= y <= y1), None)
            regions.append(region or f"outside rows, {run['cells'][name]}")
        return regions

    table = {}
    for which, run in enumerate(runs):
        for net in nets:
            data = run["nets"][net]
            for region, load, drop in zip(assign(run, net), data["loads"], data["drops"]):
                entry = table.setdefault(region, {})
                if net == nets[0]:
                    entry[("load", which)] = entry.get(("load", which), 0.0) + load
                entry[(net, which)] = max(entry.get((net, which), 0.0), drop)
    volts = first["solver"]["volts"]
    header = f"  {'region':44s} {'before mA':>10s} {'after mA':>10s} {'change':>8s}"
    header += "".join(f" {net + ' worst mV':>19s}" for net in nets)
    print(header)
    totals = [sum(entry.get(("load", which), 0.0) for entry in table.values()) for which in (0, 1)]
    order = [label for label, *_ in named] + sorted(label for label in table if label not in {n[0] for n in named})
    for label in order:
        entry = table.get(label, {})
        before, after = entry.get(("load", 0), 0.0), entry.get(("load", 1), 0.0)
        change = f"{100 * (after / before - 1):+7.1f}%" if before else "     n/a"
        line = f"  {label:44s} {before / volts * 1e3:10.3f} {after / volts * 1e3:10.3f} {change}"
        for net in nets:
            line += f" {entry.get((net, 0), 0.0) * 1e3:9.2f} {entry.get((net, 1), 0.0) * 1e3:9.2f}"
        print(line)
    print(f"  {'total':44s} {totals[0] / volts * 1e3:10.3f} {totals[1] / volts * 1e3:10.3f} "
          f"{100 * (totals[1] / totals[0] - 1):+7.1f}%")


def compare_inputs(runs, nets):
    for net in nets:
        before, after = (run["nets"][net] for run in runs)
        same_sources = sorted(before["solver"]["sources"]) == sorted(after["solver"]["sources"])
        print(f"  {net} sources: {len(before['solver']['sources'])} / {len(after['solver']['sources'])}, "
              f"{'identical' if same_sources else 'DIFFERENT'}; "
              f"sheet resistances {'identical' if before['solver']['ohms'] == after['solver']['ohms'] else 'DIFFERENT'}; "
              f"supply {before['solver']['volts']} / {after['solver']['volts']} V; "
              f"corner {before['log']['corner']} / {after['log']['corner']}")
        changed = [(old, new) for old, new in zip(before["solver"]["commands"], after["solver"]["commands"]) if old != new]
        if len(before["solver"]["commands"]) != len(after["solver"]["commands"]):
            changed.append(("line count", "line count"))
        print(f"  {net} solver script apart from paths, loads and sources: "
              f"{'identical' if not changed else f'{len(changed)} lines differ'}")
        for old, new in changed[:3]:
            print(f"    before: {old[:110]}\n    after:  {new[:110]}")
    for net in nets:
        texts = []
        for run in runs:
            paths = [os.path.join(run["folder"], "grid", f"{net}{suffix}") for suffix in (".tcl", ".log")]
            if not all(os.path.isfile(path) for path in paths):
                break
            texts.append([re.sub(r'"/[^"]*"', '"PATH"', read_text(path)) for path in paths])
        if len(texts) == 2:
            print(f"  {net} grid check script and log apart from paths: "
                  f"{'identical' if texts[0] == texts[1] else 'DIFFERENT'}")
        else:
            print(f"  {net} grid check: no grid/{net}.tcl and .log in both runs")
    if all(run["design"] for run in runs):
        before, after = (run["design"] for run in runs)
        fixed = [{name: place for name, place in design["components"].items() if place[1] == "FIXED"}
                 for design in (before, after)]
        moved = sorted(name for name in set(fixed[0]) | set(fixed[1]) if fixed[0].get(name) != fixed[1].get(name))
        print(f"  DEF: die {'identical' if before['die'] == after['die'] else 'DIFFERENT'}, "
              f"rows {'identical' if sorted(before['rows']) == sorted(after['rows']) else 'DIFFERENT'}, "
              f"special nets {'identical' if before['grid'] == after['grid'] else 'DIFFERENT'}; "
              f"{len(moved)} of {len(fixed[0])} / {len(fixed[1])} fixed components differ"
              + (f" ({', '.join(moved[:4])}{', ...' if len(moved) > 4 else ''})" if moved else ""))
    for which, run in enumerate(runs):
        text = read_text(os.path.join(run["folder"], "power", "power.tcl"))
        corners = sorted(set(re.findall(r"_(TT|SS|FF)_", text)))
        activity = re.search(r'set ::so::annotate "([^"]*)"', text)
        print(f"  {'before' if which == 0 else 'after '} power: library corners {'/'.join(corners) or 'none found'}, "
              f"activity {os.path.basename(activity[1]) if activity else 'not named'}")
    for which, run in enumerate(runs):
        report = run["report"]
        window = report["bench_active_end_ns"] - report["bench_active_start_ns"]
        print(f"  {'before' if which == 0 else 'after '} workload window {report['bench_active_start_ns']:.0f} to "
              f"{report['bench_active_end_ns']:.0f} ns, {window / report['period_clk_core_ns']:.0f} core cycles "
              f"at {report['period_clk_core_ns']} ns, {report['workload_energy_nj']:.1f} nJ")


def totals_table(runs, nets):
    rows = [("sign-off power (mW)", [run["report"]["power_mw"] for run in runs]),
            ("macro power with budgets (mW)", [run["report"]["macro_power_mw"] for run in runs]),
            ("clock power (mW)", [run["report"]["clock_power_mw"] for run in runs]),
            ("instances.tsv total (mW)", [sum(run["powers"].values()) * 1e3 for run in runs])]
    for net in nets:
        rows.append((f"{net} solver load (mW)", [run["nets"][net]["loads"].sum() * 1e3 for run in runs]))
        rows.append((f"{net} log total power (mW)", [run["nets"][net]["log"]["total_w"] * 1e3 for run in runs]))
        rows.append((f"{net} worst drop (mV)", [run["nets"][net]["drops"].max() * 1e3 for run in runs]))
        rows.append((f"{net} worst drop, log (%)", [run["nets"][net]["log"]["worst_pct"] for run in runs]))
        rows.append((f"{net} average drop, log (mV)", [run["nets"][net]["log"]["average_v"] * 1e3 for run in runs]))
        for percentile in (50, 99, 99.9):
            rows.append((f"{net} node drop p{percentile:g} (mV)",
                         [np.percentile(run["nets"][net]["drops"], percentile) * 1e3 for run in runs]))
    rows.append(("report ir_drop_mv", [run["report"]["ir_drop_mv"] for run in runs]))
    print(f"  {'figure':32s} {'before':>12s} {'after':>12s} {'change':>8s}")
    for label, (before, after) in rows:
        change = f"{100 * (after / before - 1):+7.1f}%" if before else "     n/a"
        print(f"  {label:32s} {before:12.3f} {after:12.3f} {change}")
    for which, run in enumerate(runs):
        solver = run["nets"][nets[0]]["solver"]
        added = sum(watts - run["powers"].get(name, 0.0) for name, watts in solver["watts"].items())
        print(f"  {'before' if which == 0 else 'after '}: solver loads exceed instances.tsv by {added * 1e3:.3f} mW "
              f"(macro budgets added by sign-off)")


def master_table(runs, masters):
    print(f"  {'master':26s} {'run':6s} {'count':>6s} {'median uW':>10s} {'p90 uW':>8s} {'max uW':>8s} {'sum mW':>8s}")
    for master in sorted(masters):
        for which, run in enumerate(runs):
            powers = np.array([power for name, power in run["powers"].items() if run["cells"][name] == master]) * 1e6
            if not len(powers):
                print(f"  {master:26s} {('before', 'after')[which]:6s} {0:6d}")
                continue
            print(f"  {master:26s} {('before', 'after')[which]:6s} {len(powers):6d} {np.median(powers):10.1f} "
                  f"{np.percentile(powers, 90):8.1f} {powers.max():8.1f} {powers.sum() / 1e3:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off run folder with ir/, power/ and report.json")
    parser.add_argument("--after", required=True, help="sign-off run folder with ir/, power/ and report.json")
    parser.add_argument("--before-def", help="placed DEF of the first run")
    parser.add_argument("--after-def", help="placed DEF of the second run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--radius", nargs="+", type=float, default=[10.0, 20.0, 40.0], help="um")
    parser.add_argument("--top", type=int, default=6, help="worst nodes listed per net and run")
    parser.add_argument("--dbu", type=int, help="database units per um of the sources, when no DEF is given "
                                                "(default 1000)")
    arguments = parser.parse_args()
    if bool(arguments.before_def) != bool(arguments.after_def):
        raise Failure("give a DEF for both runs or for neither")

    runs = [read_run(arguments.before, arguments.nets, arguments.before_def, arguments.dbu, "before"),
            read_run(arguments.after, arguments.nets, arguments.after_def, arguments.dbu, "after")]
    rails = []
    for run in runs:
        heights = {net: worst_node(run["nets"][net], run)["y"] for net in arguments.nets}
        found = {}
        for net in arguments.nets:
            path = os.path.join(run["folder"], "ir", f"{net}.current.csv")
            print(f"reading {path}", file=sys.stderr)
            segments, vias = read_rail_currents(path, [heights[net]])
            found[net] = (segments[heights[net]], vias[heights[net]])
        rails.append(found)

    print(f"before: {arguments.before}")
    print(f"after:  {arguments.after}")
    print("\nInputs")
    compare_inputs(runs, arguments.nets)
    print("\nTotals")
    totals_table(runs, arguments.nets)
    masters = set()
    for net in arguments.nets:
        for which, label in ((0, "before"), (1, "after")):
            print(f"\n{net} worst point, {label}")
            point = worst_point_report(runs[which], net, arguments.radius, rails[which][net], runs[1 - which])
            masters.add(point["cell"])
            print("  worst nodes (heaviest cell at each)")
            top_nodes(runs[which], net, arguments.top)
    print("\nMasters of the worst-point cells, over the whole block")
    master_table(runs, masters)
    print("\nCurrent by region")
    region_table(runs, arguments.nets)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ir_compare: {error}", file=sys.stderr)
        sys.exit(1)
