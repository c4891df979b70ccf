#!/usr/bin/env python3
"""Spare cells of the final layout: complete islands, tied inputs, open outputs and reach."""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEFS = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef", name)
            for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                         "asap7sc7p5t_28_R_1x_220121a.lef")]
REACH_UM = 30.0
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "fakeram")
LVT_SUFFIX = "_ASAP7_75t_L"
FLOP_PINS = ("CLK", "D", "SE", "SI")
TIE_KINDS = {"tielo": "low", "tiehi": "high"}
LIST_HEADER = ["instance", "cell", "island", "x", "y", "orientation", "tie_net"]
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
ISLAND_NAME = re.compile(r"spare_i(\d{2,})$")
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
VERILOG_NET = rf"(?:{VERILOG_NAME}(?:\s*\[\d+\])?|\d*'[bdh][0-9a-fA-FxXzZ]+)"
VERILOG_INSTANCE = re.compile(rf"\s*({VERILOG_NAME})\s+({VERILOG_NAME})\s*\((.*)\)\s*$", re.S)
VERILOG_PIN = re.compile(rf"\s*\.\s*(\w+)\s*\(\s*({VERILOG_NET})?\s*\)\s*(,|$)")
# Failures of one kind beyond this many are counted, not listed.
PRINT_LIMIT = 25


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input: {path}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Settings

def read_settings(path):
    need_file(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    mix = []
    islands = None
    for number, line in enumerate(lines):
        found = re.match(r"\s*set\s+spare_islands\s+(\d+)\s*$", line)
        if found:
            islands = int(found[1])
        if not re.match(r"\s*set\s+spare_mix\s+\{\s*$", line):
            continue
        for inner in lines[number + 1:]:
            if inner.strip() == "}":
                break
            entry = re.match(r"\s*\{(\w+)\s+(\S+)\s+(\d+)\s+(low|high)\}\s*$", inner)
            if not entry:
                raise InputError(f"{path}: unparsed line in spare_mix: {inner.strip()}")
            mix.append({"kind": entry[1], "cell": entry[2], "count": int(entry[3]), "tie": entry[4]})
        else:
            raise InputError(f"{path}: spare_mix is not closed")
    if not mix:
        raise InputError(f"{path}: no spare_mix entries")
    if islands is None:
        raise InputError(f"{path}: no spare_islands")
    kinds = [entry["kind"] for entry in mix]
    if len(set(kinds)) != len(kinds):
        raise InputError(f"{path}: a kind appears twice in spare_mix")
    for kind, tie in TIE_KINDS.items():
        entry = next((entry for entry in mix if entry["kind"] == kind), None)
        if entry is None or entry["count"] != 1 or entry["tie"] != tie:
            raise InputError(f"{path}: spare_mix needs one {kind} cell on the {tie} tie net")
    return mix, islands


def island_names(island, mix):
    names = {}
    for entry in mix:
        for k in range(entry["count"]):
            suffix = f"{entry['kind']}{k}" if entry["count"] > 1 else entry["kind"]
            names[f"{island}_{suffix}"] = entry
    return names


# Cell views

def read_lefs(paths):
    masters = {}
    for path in paths:
        need_file(path)
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
    if not masters:
        raise InputError("no cells in the LEF files")
    return masters


def signal_pins(view):
    return {name: pin["direction"] for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# Spare list

def read_list(path):
    need_file(path)
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].lstrip("#").split() != LIST_HEADER:
        raise InputError(f"{path}: header is not '# {' '.join(LIST_HEADER)}'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(LIST_HEADER) or fields[5] not in DEF_ORIENTATIONS.values():
                raise ValueError
            row = dict(zip(LIST_HEADER, fields))
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
        except ValueError:
            raise InputError(f"{path}: unparsed line {number}: {line}")
        if row["instance"] in rows:
            raise InputError(f"{path}: {row['instance']} appears twice")
        rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path}: no spares")
    return rows


def read_used(path):
    """Used spares: instance, cell and island, then columns of the list's own (the use, or the nets)."""
    need_file(path)
    rows = {}
    header = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        if line.startswith("#"):
            header = header or line.lstrip("#").split()[:3] == LIST_HEADER[:3]
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not all(fields[:3]):
            raise InputError(f"{path}: unparsed line {number}: {line}")
        if fields[0] in rows:
            raise InputError(f"{path}: {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "island": fields[2]}
    if not header:
        raise InputError(f"{path}: no header '# {' '.join(LIST_HEADER[:3])} ...'")
    if not rows:
        raise InputError(f"{path}: no used spares")
    return rows


# Final DEF

def parse_component(statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        return None
    placement = DEF_PLACEMENT.search(statement)
    if placement and placement[4] in DEF_ORIENTATIONS:
        return words[1], words[2], placement[1], int(placement[2]), int(placement[3]), DEF_ORIENTATIONS[placement[4]]
    if re.search(r"\b(PLACED|FIXED|COVER)\b", statement):
        return None
    return words[1], words[2], "UNPLACED", 0, 0, "R0"


def read_def(path):
    need_file(path)
    units = None
    components = []
    connections = defaultdict(list)
    special = set()
    declared = {}
    read = defaultdict(int)
    section = None
    statement = ""
    net = None
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped == f"END {section}":
                section = None
                continue

            # Components, one statement per instance
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                component = parse_component(statement.rstrip(";"))
                if component is None:
                    raise InputError(f"{path}: unparsed COMPONENTS line {number}: {statement.strip()}")
                components.append(component)
                statement = ""
                continue

            # Nets, read up to the end of the pin list (the first + or ;)
            if stripped.startswith("- "):
                net = stripped.split()[1]
                read[section] += 1
                header = True
                stripped = stripped[2:].lstrip()[len(net):]
                if section == "SPECIALNETS":
                    special.add(net)
            if not header:
                continue
            for mark in ("+", ";"):
                if mark in stripped:
                    stripped = stripped[:stripped.index(mark)]
                    header = False
            if "spare_" not in stripped and not net.startswith("spare_"):
                continue
            if DEF_PIN.sub("", stripped).strip():
                raise InputError(f"{path}: unparsed pin list of net {net} on line {number}")
            for instance, pin in DEF_PIN.findall(stripped):
                connections[net].append((instance, pin))

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    read["COMPONENTS"] = len(components)
    for section in ("COMPONENTS", "NETS"):
        if not declared.get(section):
            raise InputError(f"{path}: empty or missing {section} section")
        if read[section] != declared[section]:
            raise InputError(f"{path}: {section} declares {declared[section]}, {read[section]} read")
    return units, components, connections, special


# Netlist

def read_netlist(path):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        raise InputError(f"{path}: no module")
    instances = {}
    connections = defaultdict(list)
    for statement in text.split(";"):
        if "spare_" not in statement:
            continue
        words = statement.split()
        if words[0] == "wire":
            continue
        if words[0] in ("module", "input", "output", "inout", "assign"):
            raise InputError(f"{path}: spare net outside an instance: {' '.join(words)[:120]}")
        found = VERILOG_INSTANCE.match(statement)
        if not found:
            raise InputError(f"{path}: unparsed statement: {' '.join(words)[:120]}")
        master, instance = unescape(found[1]), unescape(found[2])
        pins = found[3]
        position = 0
        while position < len(pins.rstrip()):
            pin = VERILOG_PIN.match(pins, position)
            if not pin or pin.end() == position:
                raise InputError(f"{path}: unparsed pins of {instance}: {' '.join(pins.split())[:120]}")
            if pin[2]:
                connections[unescape(pin[2])].append((instance, pin[1]))
            position = pin.end()
        instances[instance] = master
    if not instances:
        raise InputError(f"{path}: no spare instances")
    return instances, connections


# Checks

class Failures:
    def __init__(self):
        self.groups = defaultdict(list)

    def add(self, group, text):
        self.groups[group].append(text)

    def lines(self):
        for group, texts in self.groups.items():
            yield from texts[:PRINT_LIMIT]
            if len(texts) > PRINT_LIMIT:
                yield f"{group}: {len(texts) - PRINT_LIMIT} more failures of this kind"

    def count(self):
        return sum(len(texts) for texts in self.groups.values())


def check_islands(failures, spares, mix, planned_islands):
    expected = {}
    numbers = set()
    for row in spares.values():
        found = ISLAND_NAME.match(row["island"])
        if not found:
            failures.add("naming", f"{row['instance']}: island name {row['island']} is not spare_iNN")
            continue
        numbers.add(int(found[1]))
        if row["island"] not in expected:
            expected[row["island"]] = island_names(row["island"], mix)
    for row in spares.values():
        names = expected.get(row["island"], {})
        if row["instance"] not in names:
            failures.add("naming", f"{row['instance']}: not a spare name of island {row['island']} in the mix")
        elif row["cell"] != names[row["instance"]]["cell"]:
            failures.add("island", f"{row['instance']} is {row['cell']} in the list, the mix gives "
                                   f"{names[row['instance']]['cell']}")
    for island, names in sorted(expected.items()):
        for name, entry in names.items():
            if name not in spares:
                failures.add("island", f"island {island} incomplete: {name} missing ({entry['cell']})")
    if numbers and sorted(numbers) != list(range(len(numbers))):
        failures.add("island", f"islands are not numbered from 00 without gaps ({len(numbers)} islands)")
    if len(expected) != planned_islands:
        failures.add("island", f"{len(expected)} islands in the list, the settings plan {planned_islands}")
    return expected


def check_placement(failures, spares, def_spares, units):
    for name in sorted(set(spares) - set(def_spares)):
        failures.add("placement", f"{name} is in the list, not in the DEF")
    for name in sorted(set(def_spares) - set(spares)):
        failures.add("placement", f"{name} is in the DEF, not in the list")
    for name in sorted(set(spares) & set(def_spares)):
        row = spares[name]
        master, status, x, y, orientation = def_spares[name]
        if master != row["cell"]:
            failures.add("placement", f"{name} is {master} in the DEF, {row['cell']} in the list")
        if status not in ("PLACED", "FIXED"):
            failures.add("placement", f"{name} is {status} in the DEF")
            continue
        off = max(abs(x / units - row["x"]), abs(y / units - row["y"]))
        if off > 0.001 + 1e-9 or orientation != row["orientation"]:
            failures.add("placement", f"{name} is at ({x / units:.3f}, {y / units:.3f}) {orientation} in the DEF, "
                                      f"({row['x']:.3f}, {row['y']:.3f}) {row['orientation']} in the list")


def check_cells(failures, spares, mix_entries, netlist_instances, views):
    for name in sorted(set(spares) - set(netlist_instances)):
        failures.add("netlist", f"{name} is in the list, not in the netlist")
    for name in sorted(set(netlist_instances) - set(spares)):
        if name.startswith("spare_"):
            failures.add("netlist", f"{name} is in the netlist, not in the list")
    for name, row in sorted(spares.items()):
        cell = row["cell"]
        if name in netlist_instances and netlist_instances[name] != cell:
            failures.add("netlist", f"{name} is {netlist_instances[name]} in the netlist, {cell} in the list")
        if not cell.endswith(LVT_SUFFIX):
            failures.add("vt", f"{name} is {cell}, not an LVT cell")
        view = views.get(cell)
        if view is None:
            failures.add("vt", f"{name}: no LEF view of {cell}")
            continue
        is_flop = any(pin["use"] == "CLOCK" for pin in view["pins"].values())
        entry = mix_entries.get(name)
        if is_flop or (entry and entry["kind"] == "dff"):
            if not cell.startswith("SDFH"):
                failures.add("flop", f"{name} is {cell}, not a scan flop (SDFH*)")
            for pin in FLOP_PINS:
                if signal_pins(view).get(pin) != "INPUT":
                    failures.add("flop", f"{name}: {cell} has no input pin {pin}")


def check_used_list(failures, used, spares, mix_entries):
    for name, row in sorted(used.items()):
        spare = spares.get(name)
        if spare is None:
            failures.add("used", f"{name} is listed as used, not on the spare list")
        elif (spare["cell"], spare["island"]) != (row["cell"], row["island"]):
            failures.add("used", f"{name} is listed as used as {row['cell']} of {row['island']}, the spare list "
                                 f"gives {spare['cell']} of {spare['island']}")
        elif mix_entries.get(name, {}).get("kind") in TIE_KINDS:
            failures.add("used", f"{name} is listed as used, but a tie cell must keep its island's tie net")


def check_used_pins(failures, name, pins, pin_nets, tie_nets, view_name):
    """A used cell may have any net on a pin, but one net at most, no floating input, and some use."""
    in_use = False
    for pin, direction in sorted(pins.items()):
        nets = pin_nets.get(pin, [])
        if len(nets) > 1:
            failures.add("used", f"used {name} {pin} on {len(nets)} nets in the {view_name}: {' '.join(nets)}")
        elif direction == "INPUT" and not nets:
            failures.add("used", f"used {name} {pin} floating in the {view_name}")
        elif direction not in ("INPUT", "OUTPUT"):
            failures.add("used", f"used {name} {pin}: pin direction {direction} is not handled")
        if any(net not in tie_nets for net in nets):
            in_use = True
    if not in_use:
        failures.add("used", f"{name} is listed as used but is fully tied in the {view_name} "
                             f"(inputs on tie nets, outputs open)")


def check_ties(failures, spares, mix_entries, views, connections, view_name, special=frozenset(), used=frozenset()):
    """Spare inputs on the island's tie nets, spare outputs open, each tie net with one driver."""
    pin_nets = defaultdict(lambda: defaultdict(list))
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance in spares:
                pin_nets[instance][pin].append(net)

    islands = sorted(set(row["island"] for row in spares.values()))
    tie_nets = {f"{island}_{level}": (island, kind)
                for island in islands for kind, level in TIE_KINDS.items()}
    for name, row in sorted(spares.items()):
        view = views.get(row["cell"])
        entry = mix_entries.get(name)
        if view is None or entry is None:
            continue
        island = row["island"]
        pins = signal_pins(view)
        for pin in sorted(set(pin_nets[name]) - set(pins)):
            failures.add("ties", f"{name} {pin} in the {view_name}: {row['cell']} has no signal pin {pin}")
        if name in used and entry["kind"] not in TIE_KINDS:
            check_used_pins(failures, name, pins, pin_nets[name], tie_nets, view_name)
            continue
        for pin, direction in sorted(pins.items()):
            nets = pin_nets[name].get(pin, [])
            if entry["kind"] in TIE_KINDS:
                tie_net = f"{island}_{TIE_KINDS[entry['kind']]}"
                if nets != [tie_net]:
                    failures.add("ties", f"{name} {pin} drives {' '.join(nets) or 'no net'} in the {view_name}, "
                                         f"not {tie_net} alone")
            elif direction == "OUTPUT":
                if nets:
                    failures.add("outputs", f"{name} {pin} drives {' '.join(nets)} in the {view_name}")
            elif direction != "INPUT":
                failures.add("ties", f"{name} {pin}: pin direction {direction} is not handled")
            elif not nets:
                failures.add("ties", f"{name} {pin} floating in the {view_name}")
            elif len(nets) > 1:
                failures.add("ties", f"{name} {pin} on {len(nets)} nets in the {view_name}: {' '.join(nets)}")
            elif nets[0] not in (f"{island}_low", f"{island}_high") or nets[0] in special:
                failures.add("ties", f"{name} {pin} on {nets[0]} in the {view_name}, not a tie net of {island}")
            elif nets[0] != row["tie_net"]:
                failures.add("ties", f"{name} {pin} on {nets[0]} in the {view_name}, the list gives {row['tie_net']}")

    # A net added with used spares may take any name, so one that reaches a used cell is left to their rules.
    for net in sorted(net for net in connections if net.startswith("spare_") and net not in tie_nets):
        if not any(instance in used for instance, pin in connections[net]):
            failures.add("ties", f"net {net} in the {view_name} is not a tie net of a listed island")
    for net, (island, kind) in sorted(tie_nets.items()):
        driver = f"{island}_{kind}"
        pins = connections.get(net)
        if not pins:
            failures.add("ties", f"tie net {net} missing from the {view_name}")
            continue
        drivers = 0
        for instance, pin in pins:
            row = spares.get(instance)
            direction = signal_pins(views[row["cell"]]).get(pin) if row and row["cell"] in views else None
            if instance == driver and direction == "OUTPUT":
                drivers += 1
            elif not row or direction != "INPUT" or (row["island"] != island and instance not in used):
                failures.add("ties", f"tie net {net} in the {view_name} reaches {unescape(instance)} {pin}, "
                                     f"not a spare input of {island}")
        if drivers != 1:
            failures.add("ties", f"tie net {net} in the {view_name} has {drivers} connections to {driver}, not one")


def centres(cells, views, units):
    """Cell centres in doubled database units, so that they stay whole numbers."""
    xs = np.empty(len(cells), dtype=np.int64)
    ys = np.empty(len(cells), dtype=np.int64)
    for index, (master, x, y, orientation) in enumerate(cells):
        width, height = views[master]["size"]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        xs[index] = 2 * x + round(width * units)
        ys[index] = 2 * y + round(height * units)
    return xs, ys


def check_reach(failures, logic, def_spares, mix_entries, mix, views, units, used=frozenset(), judge=True):
    """Worst distance from a logic cell to the nearest spare of each kind, leaving out the used ones.
    Unjudged figures count the cells beyond the limit instead of failing on them."""
    figures = []
    unknown = sorted(set(cell[1] for cell in logic if views.get(cell[1], {}).get("size") is None))
    for master in unknown:
        failures.add("reach", f"no LEF size of logic cell master {master}")
    if unknown:
        return figures
    logic_x, logic_y = centres([cell[1:] for cell in logic], views, units)
    limit = round(2 * REACH_UM * units)

    for entry in mix:
        if entry["kind"] in TIE_KINDS:
            continue
        spare_names = sorted(name for name, (master, status, x, y, orientation) in def_spares.items()
                             if mix_entries.get(name, {}).get("kind") == entry["kind"] and name not in used
                             and status in ("PLACED", "FIXED") and views.get(master, {}).get("size"))
        if not spare_names:
            failures.add("reach", f"no placed {'unused ' if used else ''}spare {entry['kind']} in the DEF")
            continue
        spare_x, spare_y = centres([(master, x, y, orientation) for master, status, x, y, orientation
                                    in (def_spares[name] for name in spare_names)], views, units)

        # Nearest spare of the kind for every logic cell, in blocks to bound the memory
        best = np.empty(len(logic), dtype=np.int64)
        nearest = np.empty(len(logic), dtype=np.int64)
        for start in range(0, len(logic), 4096):
            stop = min(start + 4096, len(logic))
            distance = (np.abs(logic_x[start:stop, None] - spare_x[None, :])
                        + np.abs(logic_y[start:stop, None] - spare_y[None, :]))
            nearest[start:stop] = distance.argmin(axis=1)
            best[start:stop] = distance[np.arange(stop - start), nearest[start:stop]]

        worst = int(best.argmax())
        worst_um = best[worst] / (2.0 * units)
        cell = logic[worst][0].replace("\\", "")
        spare = spare_names[nearest[worst]]
        beyond = int((best > limit).sum())
        figures.append((entry["kind"], worst_um, cell, spare, beyond))
        if beyond and judge:
            failures.add("reach", f"reach {entry['kind']}: {beyond} logic cells beyond {REACH_UM:.0f} um, "
                                  f"worst {worst_um:.2f} um from {cell} to {spare}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with the spares")
    parser.add_argument("--netlist", required=True, help="netlist written with the final DEF")
    parser.add_argument("--list", dest="list_path", required=True, help="spare list (TSV)")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/spare_settings.tcl"))
    parser.add_argument("--lef", action="append", help="cell LEF, repeated (default: the kit's three Vt flavours)")
    parser.add_argument("--report", help="file for the figures")
    parser.add_argument("--used", dest="used_path",
                        help="list of the used spares, which are exempt from the tie and open-output rules")
    args = parser.parse_args()

    try:
        mix, planned_islands = read_settings(args.settings)
        views = read_lefs(args.lef or KIT_LEFS)
        spares = read_list(args.list_path)
        units, components, def_connections, special = read_def(args.def_path)
        netlist_instances, netlist_connections = read_netlist(args.netlist)
        used = read_used(args.used_path) if args.used_path else {}
    except (InputError, ValueError, IndexError) as error:
        message = str(error) if isinstance(error, InputError) else f"unparsed input: {error}"
        print(message)
        write_report(args.report, {"result": "FAIL"}, [], [message])
        print("SPARE CHECK FAIL")
        return 1

    # Islands against the mix
    failures = Failures()
    expected = check_islands(failures, spares, mix, planned_islands)
    mix_entries = {}
    for names in expected.values():
        mix_entries.update(names)

    # Placement and cells
    def_spares = {}
    logic = []
    unplaced = 0
    for name, master, status, x, y, orientation in components:
        if name.startswith("spare_") or name in spares:
            def_spares[name] = (master, status, x, y, orientation)
        elif master.startswith(NOT_LOGIC):
            continue
        elif status in ("PLACED", "FIXED"):
            logic.append((name, master, x, y, orientation))
        else:
            unplaced += 1
    if unplaced:
        failures.add("reach", f"{unplaced} logic cells are not placed in the DEF")
    if not logic:
        failures.add("reach", "no placed logic cells in the DEF")
    check_placement(failures, spares, def_spares, units)
    check_cells(failures, spares, mix_entries, netlist_instances, views)
    check_used_list(failures, used, spares, mix_entries)

    # Ties and outputs in both views
    check_ties(failures, spares, mix_entries, views, def_connections, "DEF", special, used)
    check_ties(failures, spares, mix_entries, views, netlist_connections, "netlist", used=used)

    # Reach from every logic cell
    # The rule is one of island placement, so it counts every spare. A fix empties the islands that
    # it uses, and what is left for the next fix is given as figures that are not judged.
    figures = []
    unused_figures = []
    if logic:
        figures = check_reach(failures, logic, def_spares, mix_entries, mix, views, units)
        if used:
            unused_figures = check_reach(failures, logic, def_spares, mix_entries, mix, views, units, used,
                                         judge=False)

    gates = sum(1 for name in spares if mix_entries.get(name, {}).get("kind") not in TIE_KINDS)
    counts = {"islands": len(expected), "spares": gates, "ties": len(spares) - gates, "logic_cells": len(logic),
              "reach_limit_um": f"{REACH_UM:.1f}"}
    print(f"spare islands {counts['islands']}, spares {gates}, ties {counts['ties']}")
    if args.used_path:
        counts["used"] = len(used)
        flops = sum(1 for row in used.values() if row["cell"].startswith("SDFH"))
        print(f"used spares {len(used)} ({flops} flops, {len(used) - flops} gates) from {args.used_path}, "
              f"left out of the tie and output rules")
        for name in sorted(used):
            pins = sorted((pin, net) for net, connected in def_connections.items()
                          for instance, pin in connected if instance == name)
            print(f"used {name} {used[name]['cell']}: " + (", ".join(f"{pin} {net}" for pin, net in pins) or "no nets"))
    for kind, worst_um, cell, spare, beyond in figures:
        print(f"reach {kind:5s} worst {worst_um:6.2f} um from {cell} to {spare}")
    print(f"logic cells checked {len(logic)}, limit {REACH_UM:.1f} um")
    for kind, worst_um, cell, spare, beyond in unused_figures:
        print(f"reach of unused spares (not judged) {kind:5s} worst {worst_um:6.2f} um from {cell} to {spare}, "
              f"{beyond} logic cells beyond {REACH_UM:.0f} um")

    lines = list(failures.lines())
    for line in lines:
        print(line)
    counts["failures"] = failures.count()
    counts["result"] = "FAIL" if lines else "PASS"
    write_report(args.report, counts, figures, lines, unused_figures)
    print(f"SPARE CHECK {counts['result']}")
    return 1 if lines else 0


def write_report(path, counts, figures, failures, unused_figures=()):
    if not path:
        return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        for key, value in counts.items():
            handle.write(f"{key} {value}\n")
        for kind, worst_um, cell, spare, beyond in figures:
            handle.write(f"reach {kind} {worst_um:.3f} {cell} {spare}\n")
        for kind, worst_um, cell, spare, beyond in unused_figures:
            handle.write(f"reach_unused {kind} {worst_um:.3f} {cell} {spare} {beyond}\n")
        for line in failures:
            handle.write(f"failure {line}\n")


if __name__ == "__main__":
    sys.exit(main())
