#!/usr/bin/env python3
"""Checks the hand-off views against the read-back sessions of the router and the timer."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GRID_LAYERS = ["M%d" % layer for layer in range(1, 10)]

# The model and the flat timing come from one timer on one extraction, so they should differ only by
# table interpolation (up to 6 ps was seen at the 10 fF output load). 8 ps is the hold uncertainty of
# every clock: a model error above it would eat the margin that the top keeps for its own hold paths.
TOLERANCE_PS = 8.0

# Inputs that enter through synchronizers have only max_delay bounds in the flat timing, which the
# model leaves out (the timer says so when it writes it), so their model arcs are listed, not compared.
ASYNC_PORTS = {"disp_vsync", "rst_core_n", "rst_apb_n"}

# Timer messages that a read-back may give; any other warning or error fails the check.
EXPECTED_MESSAGES = {
    "LPN-0068": "netlist linked without LEF, for timing only",
    "STA-9716": "model pins without a timing group (constant or untimed outputs)",
}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))
        print("FAIL %s: %s" % (check, text))


def interface(port):
    base = port.split("[")[0]
    if base in ASYNC_PORTS:
        return "async"
    if base in ("scan_en", "scan_mode"):
        return "test"
    if base in ("scan_in", "scan_out"):
        return "scan"
    if base == "div_sync":
        return "phase"
    if base.startswith("apb_") or base == "irq":
        return "apb"
    if base.startswith("axi_"):
        return "axi"
    if base.startswith("pix_"):
        return "pixel"
    return "other"


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError("unparsed Liberty text at offset %d" % position)
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ValueError("unparsed Liberty text at offset %d" % position)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, index):
    """Body of a group from tokens[index] (after '{') to its '}'; returns (group, next index)."""
    group = {"attrs": {}, "complex": {}, "groups": []}
    while True:
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            group["attrs"][name] = " ".join(value)
            index += 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError("unexpected Liberty token %r after %r" % (tokens[index + 1], name))
        args = []
        index += 2
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        if tokens[index] == "{":
            child, index = parse_group(tokens, index + 1)
            child["type"] = name
            child["args"] = args
            group["groups"].append(child)
        elif tokens[index] == ";":
            group["complex"].setdefault(name, []).append(args)
            index += 1
        else:
            group["complex"].setdefault(name, []).append(args)
    return group, index


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    if tokens[:2] != ["library", "("]:
        raise ValueError("%s does not start with a library group" % path)
    close = tokens.index(")")
    library, index = parse_group(tokens, close + 2)
    if index != len(tokens):
        raise ValueError("text after the library group in %s" % path)
    library["args"] = [unquote(t) for t in tokens[2:close] if t != ","]
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value != ""]


def table_value(table, templates, point):
    template = templates.get(table["args"][0]) if table["args"] else None
    values = [numbers(row) for row in table["complex"]["values"][0]]
    if table["args"][0] == "scalar":
        return values[0][0]
    variables = []
    for axis in (1, 2):
        name = template["attrs"].get("variable_%d" % axis) if template else None
        if name is None:
            break
        own = table["complex"].get("index_%d" % axis)
        index = numbers((own or template["complex"]["index_%d" % axis])[0][0])
        if name not in point:
            raise ValueError("no value for Liberty table variable %s" % name)
        variables.append((index, point[name]))
    if len(variables) == 1:
        values = [[value] for value in values[0]] if len(values) == 1 else values
        return interpolate(variables[0][0], [row[0] for row in values], variables[0][1])
    rows = [interpolate(variables[1][0], row, variables[1][1]) for row in values]
    return interpolate(variables[0][0], rows, variables[0][1])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ValueError("Liberty table with %d values on an index of %d" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and x > index[low + 1]:
        low += 1
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def model_cell(library):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["fse_top"]:
        raise ValueError("the model holds %s, not one cell fse_top" % [cell["args"] for cell in cells])
    return cells[0]


def model_pins(cell):
    pins = {}
    for group in cell["groups"]:
        members = [group] if group["type"] == "pin" else [g for g in group["groups"] if g["type"] == "pin"]
        if group["type"] not in ("pin", "bus"):
            continue
        for pin in members:
            pins[pin["args"][0]] = pin
    return pins


def model_arcs(library, loads):
    """{(port, kind, related): ps} for setup, hold, late and early arcs; {kind: count} of the rest."""
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    arcs = {}
    others = {}
    for name, pin in model_pins(model_cell(library)).items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            tables = {group["type"]: group for group in timing["groups"]}
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": loads.get(name, 0.0)}
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_value(tables[edge], templates, point) for edge in ("rise_constraint", "fall_constraint")
                            if edge in tables)
                key = (name, kind.split("_")[0], related)
            elif kind == "rising_edge":
                delays = [table_value(tables[edge], templates, point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                early = "sdf_cond" in timing["attrs"]
                value = min(delays) if early else max(delays)
                key = (name, "early" if early else "late", related)
            else:
                others[kind] = others.get(kind, 0) + 1
                continue
            if key in arcs:
                raise ValueError("two %s arcs of %s from %s" % (key[1], name, related))
            arcs[key] = value
    return arcs, others


def model_arc_list(library):
    """[(related, pin, timing_type)] of every timing group, as the timer's cell report lists them."""
    found = []
    for name, pin in model_pins(model_cell(library)).items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            found.append((timing["attrs"].get("related_pin", ""), name, timing["attrs"].get("timing_type", "combinational")))
    return found


# Timer reports

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^] )?\s*(.+?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(path):
    """Paths of a port report, as dicts, with the port named by the 'Port:' line above them."""
    paths = []
    ports = {}
    port = None
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = "%s:%d" % (path, number)
        if line.startswith("Port: "):
            port, direction = line.split()[1:3]
            ports[port] = direction
            current = None
            continue
        if port is None:
            raise ValueError("%s: text before the first port" % where)
        if line.startswith("Startpoint: "):
            current = {"port": port, "direction": ports[port], "rows": [], "group": None, "type": None}
            paths.append(current)
            side = "start"
        elif line.startswith("Endpoint: "):
            side = "end"
        if line.startswith(("Startpoint: ", "Endpoint: ")) or re.match(r"^\s+\(.*\)$", line):
            match = re.search(r"clocked by (\S+)\)$", line)
            if match and current is not None:
                current[side + "_clock"] = match.group(1)
            continue
        if not line.strip() or set(line.strip()) == {"-"} or line.strip() == "No paths found." or line.startswith("   Delay"):
            continue
        if current is None:
            raise ValueError("%s: unparsed line %r" % (where, line))
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):]
            continue
        if line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):]
            continue
        match = TOTAL.match(line)
        if match:
            # The slack summary repeats both totals, the arrival negated.
            current.setdefault("arrival" if match.group(2) == "data arrival time" else "required", float(match.group(1)))
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        match = ROW.match(line)
        if match:
            current["rows"].append((float(match.group(1)), float(match.group(2)), match.group(4)))
            continue
        raise ValueError("%s: unparsed line %r" % (where, line))
    return paths, ports


def path_figure(path, clock_ports):
    """(kind, related clock port, ps) of a port path; ps is None for a path under an exception."""
    rows = path["rows"]
    edges = [i for i, row in enumerate(rows) if re.match(r"clock \S+ \((rise|fall) edge\)$", row[2])]
    if path["group"] == "path delay" or len(edges) != 2:
        clock = path.get("end_clock" if path["direction"] == "input" else "start_clock")
        if clock is None:
            return None
        kind = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "late", ("output", "min"): "early"}
        return kind[(path["direction"], path["type"])], clock_ports[clock], None
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ValueError("path from %s has no %s" % (path["port"], key))

    def source_port(start, end):
        for row in rows[start:end]:
            match = re.match(r"(\S+) \(in\)$", row[2])
            if match:
                return match.group(1)
        raise ValueError("path of %s shows no clock port" % path["port"])

    def delay(*names):
        found = [row[0] for row in rows[edges[1]:] if row[2] in names]
        if len(found) != 1:
            raise ValueError("path of %s has %d '%s' rows" % (path["port"], len(found), names[0]))
        return found[0]

    if path["direction"] == "input":
        at_port = [row[1] for row in rows[:edges[1]] if row[2] == "%s (in)" % path["port"]]
        if len(at_port) != 1:
            raise ValueError("path of %s does not pass the port once" % path["port"])
        capture = rows[edges[1]][1]
        required = path["required"] - delay("clock uncertainty", "inter-clock uncertainty") - delay("clock reconvergence pessimism") - capture
        data = path["arrival"] - at_port[0]
        related = source_port(edges[1], len(rows))
        if path["type"] == "max":
            return "setup", related, data - required
        return "hold", related, required - data
    launch = rows[edges[0]][1]
    related = source_port(edges[0], edges[1])
    return ("late" if path["type"] == "max" else "early"), related, path["arrival"] - launch


def flat_figures(report_max, report_min, clock_ports):
    """Worst figure of each (port, kind, related clock port), and the keys seen only under exceptions."""
    figures = {}
    ports = {}
    excepted = set()
    for report in (report_max, report_min):
        paths, found = read_paths(report)
        ports.update(found)
        for path in paths:
            figure = path_figure(path, clock_ports)
            if figure is None:
                continue
            kind, related, value = figure
            key = (path["port"], kind, related)
            if value is None:
                excepted.add(key)
                continue
            worse = min if kind == "early" else max
            figures[key] = worse(figures[key], value) if key in figures else value
    # A crossing under max_delay also has its hold false, and false paths are never reported.
    pairs = {"setup": "hold", "late": "early"}
    excepted |= {(port, pairs[kind], related) for port, kind, related in excepted if kind in pairs}
    return figures, ports, excepted - set(figures)


def sdc_environment(path):
    """Output loads by port, design-wide early and late derates, and each clock's source port."""
    loads = {}
    derates = {}
    clock_ports = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"^create_clock -name (\S+) .*?\[get_ports \{(\S+)\}\]", line)
        if match:
            clock_ports[match.group(1)] = match.group(2)
        match = re.match(r"^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\]", line)
        if match:
            clock_ports[match.group(1)] = match.group(2)
        match = re.match(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r"^set_timing_derate -(early|late) (\S+)$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ValueError("%s has no design-wide early and late derate" % path)
    return loads, derates, clock_ports


# Checks

def check_log(failures, log):
    if not log.is_file():
        failures.add("log", "missing %s" % log)
        return
    for line in log.read_text().splitlines():
        match = re.search(r"\[(WARNING|ERROR) (\S+)\]", line)
        if match and match.group(2) not in EXPECTED_MESSAGES:
            failures.add("log", "%s: %s" % (log.name, line.strip()))
        elif not match and re.match(r"^(Error|ERROR|Warning)", line):
            failures.add("log", "%s: %s" % (log.name, line.strip()))


SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_input_delay",
                "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis", "set_timing_derate",
                "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_latency",
                "set_input_transition", "set_units"}
SDC_SELECTORS = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "list"}


def check_sdc(failures, path):
    """A standalone SDC: known commands and selectors only, no variables, expressions or paths of this machine."""
    text = path.read_text()
    commands = 0
    for number, statement in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        statement = statement.strip()
        if not statement or statement.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        words = bare.split()
        if words[0] not in SDC_COMMANDS:
            failures.add("sdc", "%s: command %s" % (path.name, words[0]))
            continue
        for selector in re.findall(r"\[(\S+)", bare):
            if selector not in SDC_SELECTORS:
                failures.add("sdc", "%s: [%s ...] in %s" % (path.name, selector, words[0]))
        if "$" in bare or ";" in bare:
            failures.add("sdc", "%s: Tcl variable or second command in %s" % (path.name, statement[:80]))
        if re.search(r"(^|[\s{])(/opt|/work|/var|/tmp|/home|build/|constraints/)", statement):
            failures.add("sdc", "%s: path of this machine in %s" % (path.name, statement[:80]))
        commands += 1
    if commands == 0:
        failures.add("sdc", "%s holds no command" % path.name)
    return commands


def read_def_outline(path):
    outline = None
    pins = {}
    with open(path) as file:
        in_pins = False
        name = None
        for line in file:
            if line.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", line)]
                outline = (values[2] - values[0], values[3] - values[1])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
                expected = int(line.split()[1])
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    name = match.group(1)
                    pins[name] = set()
                match = re.search(r"\+ LAYER (\S+)", line)
                if match and name:
                    pins[name].add(match.group(1))
    if outline is None or not in_pins:
        raise ValueError("%s has no DIEAREA or PINS section" % path)
    if len(pins) != expected:
        raise ValueError("%s lists %d pins under PINS %d" % (path, len(pins), expected))
    return (outline[0] / units, outline[1] / units), pins


def check_lef(failures, views, reports):
    outline, def_pins = read_def_outline(views / "fse.def")
    lef_pins = {}
    obstructions = set()
    lef_outline = None
    for line in (reports / "lef.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "outline":
            lef_outline = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            lef_pins.setdefault(words[1], set()).add(words[4])
        elif words[0] == "obstruction":
            obstructions.add(words[1])
        else:
            raise ValueError("lef.txt: unparsed line %r" % line)
    if lef_outline is None or any(abs(a - b) > 0.001 for a, b in zip(lef_outline, outline)):
        failures.add("lef", "outline %s against the DEF's %s" % (lef_outline, outline))
    if set(lef_pins) != set(def_pins):
        failures.add("lef", "%d pins against the DEF's %d, differing %s" % (
            len(lef_pins), len(def_pins), sorted(set(lef_pins) ^ set(def_pins))[:5]))
    for name in sorted(set(lef_pins) & set(def_pins)):
        if def_pins[name] and not def_pins[name] <= lef_pins[name]:
            failures.add("lef", "pin %s on %s against the DEF's %s" % (name, lef_pins[name], def_pins[name]))
    missing = [layer for layer in GRID_LAYERS if layer not in obstructions]
    if missing:
        failures.add("lef", "no obstruction on %s" % missing)
    print("lef: outline %.3f x %.3f um, %d pins (DEF %d), obstructions on %s" % (
        lef_outline[0], lef_outline[1], len(lef_pins), len(def_pins), " ".join(l for l in GRID_LAYERS if l in obstructions)))


CELL_PIN = re.compile(r"^ (\S+) (input|output|inout|power|ground|internal)( .*)?$")
CELL_ARC = re.compile(r"^ (\S+) -> (\S+)$")


def check_liberty(failures, model, report):
    """The timer's own listing of the model against the file's pins and timing groups."""
    library = read_liberty(model)
    pins = set(model_pins(model_cell(library)))
    arcs = {}
    for related, pin, kind in model_arc_list(library):
        if related:
            arcs[(related, pin)] = arcs.get((related, pin), 0) + 1
    timer_pins = set()
    timer_arcs = {}
    for line in report.read_text().splitlines()[3:]:
        if line.startswith("  ") or line in ("", "Timing arcs"):
            continue
        match = CELL_ARC.match(line)
        if match:
            key = (match.group(1), match.group(2))
            timer_arcs[key] = timer_arcs.get(key, 0) + 1
            continue
        match = CELL_PIN.match(line)
        if match:
            if match.group(2) not in ("power", "ground"):
                timer_pins.add(match.group(1))
            continue
        raise ValueError("%s: unparsed line %r" % (report, line))
    if timer_pins != pins:
        failures.add("liberty", "%s: the timer sees %d pins, the file has %d" % (model.name, len(timer_pins), len(pins)))
    missing = sorted(key for key in arcs if key not in timer_arcs)
    if missing:
        failures.add("liberty", "%s: %d related pins without arcs in the timer, first %s" % (model.name, len(missing), missing[0]))
    untimed = sorted(pin for pin in pins if not any(key[1] == pin for key in arcs))
    print("liberty %s: %d pins, %d timing groups, %d in the timer; pins without timing: %s" % (
        model.name, len(pins), sum(arcs.values()), sum(timer_arcs.values()), compact(untimed)))
    return library


def compact(names):
    groups = {}
    for name in names:
        groups.setdefault(name.split("[")[0], []).append(name)
    return " ".join("%s%s" % (base, " x%d" % len(items) if "[" in items[0] else "")
                    for base, items in sorted(groups.items())) or "none"


def check_flat(failures, reports, mode, corner):
    summary = {}
    text = (reports / ("flat_%s_%s_delivered.txt" % (mode, corner))).read_text().splitlines()
    for line in text:
        words = line.split()
        if words[0] in ("setup_wns", "hold_wns"):
            summary[words[0]] = float(words[1])
        elif words[0] == "unconstrained":
            summary["unconstrained"] = int(words[1])
            if int(words[1]):
                failures.add("flat", "%s %s: %s unconstrained endpoints: %s" % (mode, corner, words[1], " ".join(words[2:])))
        else:
            raise ValueError("flat summary: unparsed line %r" % line)
    if len(summary) != 3:
        failures.add("flat", "%s %s: summary incomplete %s" % (mode, corner, summary))
    return summary


def compare(failures, mode, corner, arcs, figures, ports, excepted):
    rows = {}
    compared = 0
    for key, flat in sorted(figures.items()):
        port, kind, related = key
        group = rows.setdefault((interface(port), ports[port], kind), {"model": None, "flat": None, "diff": 0.0, "ports": 0})
        group["ports"] += 1
        if key not in arcs:
            failures.add("compare", "%s %s: %s %s from %s has flat timing %.1f ps but no model arc" % (mode, corner, port, kind, related, flat))
            continue
        model = arcs[key]
        worse = min if kind == "early" else max
        group["model"] = model if group["model"] is None else worse(group["model"], model)
        group["flat"] = flat if group["flat"] is None else worse(group["flat"], flat)
        diff = model - flat
        if abs(diff) > abs(group["diff"]):
            group["diff"] = diff
        compared += 1
        if abs(diff) > TOLERANCE_PS:
            failures.add("compare", "%s %s: %s %s from %s: model %.1f ps, flat %.1f ps, outside tolerance by %.1f ps" % (
                mode, corner, port, kind, related, model, flat, abs(diff) - TOLERANCE_PS))
    synchronized = 0
    outside = [key for key in arcs if key in excepted and key[0].split("[")[0] not in ASYNC_PORTS]
    for key in sorted(arcs):
        if key in figures:
            continue
        if key[0].split("[")[0] in ASYNC_PORTS:
            synchronized += 1
        elif key not in excepted:
            failures.add("compare", "%s %s: model arc %s %s from %s has no flat path" % (mode, corner, key[0], key[1], key[2]))
    print("compare %s %s: %d port arcs within %.0f ps; not compared: %d arcs of synchronized inputs, %d arcs whose "
          "flat paths are all under exceptions (%s)" % (mode, corner, compared, TOLERANCE_PS, synchronized,
          len(outside), compact(sorted({key[0] for key in outside}))))
    print("  %-7s %-6s %-6s %6s %10s %10s %10s" % ("group", "dir", "check", "ports", "model_ps", "flat_ps", "worst_diff"))
    for (group, direction, kind), row in sorted(rows.items()):
        if row["model"] is None:
            continue
        print("  %-7s %-6s %-6s %6d %10.1f %10.1f %10.1f" % (group, direction, kind, row["ports"], row["model"], row["flat"], row["diff"]))


def run_check(arguments):
    failures = Failures()
    views = Path(arguments.views)
    reports = Path(arguments.reports)
    overrides = dict(item.split("=", 1) for item in arguments.model)
    delivered = arguments.model_modes.replace(",", " ").split()
    compared = arguments.compare_modes.replace(",", " ").split() or delivered
    needed = [views / name for name in ("fse.odb", "fse.def", "fse.gds", "fse.lef", "fse.v", "fse.spef")]
    needed += [views / ("fse_%s_%s.sdc" % (mode, corner)) for mode in MODES for corner in CORNERS]
    needed += [views / ("fse_%s_%s.lib" % (mode, corner)) for mode in delivered for corner in CORNERS]
    needed += [reports / "lef.txt"]
    needed += [reports / ("fse_%s_%s.cell.txt" % (mode, corner)) for mode in delivered for corner in CORNERS]
    needed += [reports / ("flat_%s_%s_%s" % (mode, corner, tail)) for mode in MODES for corner in CORNERS
               for tail in ("delivered.txt", "undriven.max.txt", "undriven.min.txt")]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        failures.add("input", "missing input %s" % path)
    if missing:
        return 1
    logs = sorted(reports.glob("*.log"))
    for log in logs:
        check_log(failures, log)
    if len(logs) != 1 + len(delivered) * len(CORNERS) + 2 * len(MODES) * len(CORNERS):
        failures.add("log", "%d session logs in %s, not one a session" % (len(logs), reports))

    check_lef(failures, views, reports)
    table = []
    for mode in MODES:
        for corner in CORNERS:
            name = "fse_%s_%s" % (mode, corner)
            commands = check_sdc(failures, views / (name + ".sdc"))
            summary = check_flat(failures, reports, mode, corner)
            table.append((mode, corner, summary.get("setup_wns"), summary.get("hold_wns"), summary.get("unconstrained"), commands))
            if mode not in compared:
                continue
            if mode in delivered:
                library = check_liberty(failures, Path(overrides.get(name, views / (name + ".lib"))), reports / (name + ".cell.txt"))
            else:
                library = read_liberty(overrides.get(name, views / "work" / (name + ".lib")))
            loads, derates, clock_ports = sdc_environment(views / (name + ".sdc"))
            arcs, others = model_arcs(library, loads)
            # The model's delay arcs are nominal, and the top derates them as any cell's, while its
            # setup and hold arcs already carry the block's derates.
            for key in arcs:
                if key[1] in derates:
                    arcs[key] *= derates[key[1]]
            stem = str(reports / ("flat_%s_%s_undriven" % (mode, corner)))
            figures, ports, excepted = flat_figures(Path(stem + ".max.txt"), Path(stem + ".min.txt"), clock_ports)
            compare(failures, mode, corner, arcs, figures, ports, excepted)
    print("timing of the netlist, SPEF and standalone SDC")
    print("  %-6s %-6s %12s %12s %14s %12s" % ("mode", "corner", "setup_wns_ps", "hold_wns_ps", "unconstrained", "sdc_commands"))
    for mode, corner, setup, hold, unconstrained, commands in table:
        print("  %-6s %-6s %12.3f %12.3f %14d %12d" % (mode, corner, setup, hold, unconstrained, commands))
    if failures.items:
        print("handoff-check: FAIL, %d findings" % len(failures.items))
        return 1
    print("handoff-check: PASS (models against flat timing within %.0f ps)" % TOLERANCE_PS)
    return 0


def run_alter(arguments):
    """Adds a delay to every value of one timing group of one pin, in a copy of a model."""
    lines = Path(arguments.lib).read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.strip() == 'pin("%s") {' % arguments.pin), None)
    if start is None:
        raise SystemExit("pin %s is not in %s" % (arguments.pin, arguments.lib))
    kind = next(i for i in range(start, len(lines)) if lines[i].strip() == "timing_type : %s;" % arguments.timing_type)
    end = next(i for i in range(kind, len(lines)) if lines[i].strip() == "}" and lines[i].startswith("      }"))
    changed = 0
    for i in range(kind, end):
        match = re.match(r'^(\s*(?:values\()?)"([^"]+)"(.*)$', lines[i], re.S)
        if match:
            values = ",".join("%.2f" % (float(v) + arguments.add) for v in match.group(2).split(","))
            lines[i] = '%s"%s"%s' % (match.group(1), values, match.group(3))
            changed += 1
    Path(arguments.out).write_text("".join(lines))
    print("altered %d rows of %s %s by %+.1f ps" % (changed, arguments.pin, arguments.timing_type, arguments.add))
    return 0 if changed else 1


def read_used_spares(path):
    """(instance, cell, island) of every row of a list of used spares; the later columns are free."""
    rows = []
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            header = header or line.lstrip("#").split()[:3] == ["instance", "cell", "island"]
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
        rows.append(tuple(fields[:3]))
    if not header:
        raise ValueError("%s has no header '# instance cell island ...'" % path)
    return rows


def run_used_spares(arguments):
    """The used spares found in the database against the committed list, on instance, cell and island."""
    if not Path(arguments.view).is_file():
        print("handoff-check: FAIL, missing input %s: the layout has no used spare" % arguments.view)
        return 1
    view = read_used_spares(arguments.view)
    listed = read_used_spares(arguments.list)
    failures = 0
    for name, rows in (("view", view), ("list", listed)):
        for row in sorted(set(row for row in rows if rows.count(row) > 1)):
            print("FAIL used spares: %s appears twice in the %s" % (row[0], name))
            failures += 1
    for row in sorted(set(listed) - set(view)):
        print("FAIL used spares: %s %s %s is listed, but not used in the layout" % row)
        failures += 1
    for row in sorted(set(view) - set(listed)):
        print("FAIL used spares: %s %s %s is used in the layout, but not listed" % row)
        failures += 1
    if failures or not view:
        print("handoff-check: FAIL, used spares of %s differ from %s" % (arguments.view, arguments.list))
        return 1
    print("used spares: %d in %s, the same instances, cells and islands as %s" % (len(view), arguments.view, arguments.list))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--views", required=True)
    check.add_argument("--reports", required=True)
    check.add_argument("--model", action="append", default=[], metavar="NAME=LIB", help="read this model in place of NAME.lib")
    check.add_argument("--model-modes", default="func", help="modes whose models are hand-off views")
    check.add_argument("--compare-modes", default="", help="modes whose models are compared; default the hand-off ones")
    alter = commands.add_parser("alter-arc")
    alter.add_argument("--lib", required=True)
    alter.add_argument("--out", required=True)
    alter.add_argument("--pin", required=True)
    alter.add_argument("--timing-type", required=True)
    alter.add_argument("--add", type=float, required=True)
    used = commands.add_parser("used-spares")
    used.add_argument("--view", required=True, help="used spares written by the hand-off")
    used.add_argument("--list", required=True, help="committed list of the used spares")
    arguments = parser.parse_args()
    run = {"check": run_check, "alter-arc": run_alter, "used-spares": run_used_spares}[arguments.command]
    try:
        return run(arguments)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print("handoff-check: FAIL, %s: %s" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
