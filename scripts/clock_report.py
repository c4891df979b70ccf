#!/usr/bin/env python3
"""Clock insertion, skew and crossing skew of the layout at SS and FF in each mode, against the specification."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/clock_report.tcl"

# Limits of the specification (ps)
INSERTION_LIMIT = {"core_always_on": 380.0, "core_gated": 380.0, "half": 450.0, "quarter": 450.0, "apb": None}
SKEW_LIMIT = 60.0
CROSSING_LIMIT = 60.0
DOMAINS = list(INSERTION_LIMIT)
# The core domain taken whole, over both parts of its tree, and the paths between the parts
WHOLE_CORE = "core"
CORE_PART_CROSSINGS = [("core_always_on", "core_gated"), ("core_gated", "core_always_on")]
CROSSINGS = [("clk_core", "clk_half"), ("clk_half", "clk_core"), ("clk_core", "clk_quarter"), ("clk_quarter", "clk_core")]
SECTIONS = ["[insertion]", "[tree]", "[crossings]", "[gates]", "[slew]", "[end]"]
ROOTS = ["core", "half", "quarter"]

# Crossings reported for information, between trees rather than clocks
APB_CROSSINGS = [("apb", "core"), ("core", "apb")]
TREE_CROSSINGS = [("core", "half"), ("half", "core"), ("core", "quarter"), ("quarter", "core")]
INFO_CROSSINGS = {"func": APB_CROSSINGS, "shift": TREE_CROSSINGS + APB_CROSSINGS}


def is_routed(def_path):
    """True when the signal nets carry wires; the supply grid alone does not count."""
    with open(def_path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    return bool(nets and re.search(r"\+ ROUTED|\bNEW M\d", nets.group(1)))


def parasitics_for(corner, args):
    if args.spef_dir:
        found = sorted(glob.glob(os.path.join(args.spef_dir, f"*{corner}*.spef")))
        if len(found) != 1:
            raise FileNotFoundError(f"expected one SPEF for corner {corner} in {args.spef_dir}, found {len(found)}")
        return found[0]
    if args.parasitics != "auto":
        return args.parasitics
    return "extract" if is_routed(args.def_path) else "estimate"


def run_session(corner, mode, args):
    stem = os.path.join(args.out, f"{corner}_{mode}")
    env = dict(os.environ, CLOCK_DEF=args.def_path, CLOCK_CORNER=corner, CLOCK_MODE=mode,
               CLOCK_REPORT=stem + ".txt", CLOCK_PARASITICS=parasitics_for(corner, args),
               FSE_THREADS=str(args.threads), CLOCK_IDEAL="1" if args.ideal else "0")
    if args.used:
        env["CLOCK_USED"] = args.used_names
    if os.path.exists(stem + ".txt"):
        os.remove(stem + ".txt")
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    with open(stem + ".log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"timed out after {args.timeout} s"
    return corner, mode, code, stem


def parse_report(path):
    """Return the session's figures, or raise ValueError on a missing section or an unread line."""
    if not os.path.exists(path):
        raise ValueError("no report")
    with open(path) as handle:
        lines = handle.read().splitlines()
    for section in SECTIONS:
        if section not in lines:
            raise ValueError(f"no {section} section")
    figures = {"domains": {}, "crossings": {}, "slew": None, "session": lines[0] if lines else "",
               "tree": {"roots": {}, "trunk": [], "root_delay": {}, "levels": {}, "cells": {}}, "gates": {}, "tied": {},
               "used": {}}
    tree = figures["tree"]
    unreached_used = [line.split()[1] for line in lines if line.startswith("used ") and " state unreached " in line]
    for line in lines:
        words = line.split()
        if not words or line.startswith("[") or words[0] == "session":
            continue
        if words[0] in ("unparsed", "no_arrival"):
            raise ValueError(line)
        if words[0] == "sinks":
            if int(words[5]) != 0:
                raise ValueError(f"{words[5]} register clock pins are not reached from a clock port"
                                 + (f", used spare flops among them: {', '.join(unreached_used)}" if unreached_used else ""))
            fields = dict(zip(words[0::2], words[1::2]))
            if "tied" not in fields:
                raise ValueError("no count of tied clock pins")
            figures["tied_count"] = int(fields["tied"])
        elif words[0] == "tied":
            figures["tied"][words[1].rsplit("/", 1)[0]] = words[2]
        elif words[0] == "used":
            figures["used"][words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "domain":
            fields = dict(zip(words[2::2], words[3::2]))
            figures["domains"][words[1]] = fields
        elif words[0] == "root":
            if words[2] == "absent":
                raise ValueError(f"no {words[1]} root clock gate in the tree")
            tree["roots"][words[1]] = dict(zip(words[4::2], words[5::2]), instance=words[2], cell=words[3])
        elif words[0] == "trunk_split":
            tree.setdefault("trunk_split", {})[words[1]] = words[2].split(",")
        elif words[0] == "trunk":
            tree["trunk"].append(dict(zip(words[4::2], words[5::2]), instance=words[2], cell=words[3]))
        elif words[0] == "root_delay":
            tree["root_delay"].setdefault(words[1], []).append(
                dict(zip(words[5::2], words[6::2]), instance=words[3], cell=words[4]))
        elif words[0] == "levels":
            tree["levels"][words[1]] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        elif words[0] == "cells":
            tree["cells"].setdefault(words[1], {})[words[2]] = int(words[3])
        elif words[0] == "gate":
            fields = dict(zip(words[3::2], words[4::2]))
            if "none" in (fields.get("setup_slack_ps", "none"), fields.get("hold_slack_ps", "none")):
                raise ValueError(f"no enable timing at the {words[1]} root gate")
            figures["gates"][words[1]] = dict(fields, pin=words[2])
        elif words[0] == "crossing":
            if words[3] == "absent":
                figures["crossings"][(words[1], words[2])] = None
            else:
                fields = dict(zip(words[4::2], words[5::2]))
                fields["path"] = " ".join(words[words.index("path") + 1:])
                figures["crossings"].setdefault((words[1], words[2]), {})[words[3]] = fields
        elif words[0] == "slew":
            figures["slew"] = dict(zip(words[1::2], words[2::2]))
        else:
            raise ValueError(f"unread line: {line}")
    missing = [f"{root} root gate" for root in ROOTS if root not in tree["roots"]]
    missing += [f"levels of {domain}" for domain in DOMAINS if domain not in tree["levels"]]
    if not tree["trunk"]:
        missing.append("trunk")
    mode = re.search(r" mode (\S+)", figures["session"])
    mode = mode.group(1) if mode else None
    if mode == "func":
        missing += [f"{root} gate enable" for root in ROOTS if root not in figures["gates"]]
    for launch, capture in INFO_CROSSINGS.get(mode, []):
        if (launch, capture) not in figures["crossings"]:
            missing.append(f"crossing {launch}->{capture}")
    if missing:
        raise ValueError("no figures for " + ", ".join(missing))
    for launch, capture in CORE_PART_CROSSINGS:
        if (launch, capture) not in figures["crossings"]:
            missing.append(f"core paths {launch}->{capture}")
    missing += [domain for domain in DOMAINS + [WHOLE_CORE] if domain not in figures["domains"]]
    if figures.get("tied_count") != len(figures["tied"]):
        missing.append("every tied clock pin")
    if missing:
        raise ValueError("no figures for " + ", ".join(missing))
    return figures


def judge(corner, mode, figures, verdicts, lines):
    def line(name, value, limit, note=""):
        over = limit is not None and value > limit
        verdict = f"limit {limit:.0f} {'FAIL' if over else 'pass'}" if limit is not None else "for information"
        lines.append(f"clock {corner} {mode} {name} {value:.1f} ps {verdict}{note}")
        if over:
            verdicts.append(f"{corner} {mode} {name}")

    for domain in DOMAINS:
        fields = figures["domains"][domain]
        if int(fields["sinks"]) == 0:
            lines.append(f"clock {corner} {mode} {domain}: no sinks")
            verdicts.append(f"{corner} {mode} {domain} has no sinks")
            continue
        levels = figures["tree"]["levels"][domain]
        line(f"insertion_max {domain}", float(fields["insertion_max_ps"]), INSERTION_LIMIT[domain],
             f" (min {float(fields['insertion_min_ps']):.1f}, mean {float(fields['insertion_mean_ps']):.1f},"
             f" {fields['sinks']} sinks, {levels['root_min']} to {levels['root_max']} levels below its root,"
             f" latest {fields['latest']})")
        line(f"skew {domain}", float(fields["skew_ps"]), SKEW_LIMIT)
    fields = figures["domains"][WHOLE_CORE]
    line(f"skew {WHOLE_CORE}", float(fields["skew_ps"]), SKEW_LIMIT,
         f" (always-on and gated parts together, {fields['sinks']} sinks, {float(fields['insertion_min_ps']):.1f}"
         f" to {float(fields['insertion_max_ps']):.1f} ps)")
    for launch, capture in CORE_PART_CROSSINGS:
        sides = figures["crossings"][(launch, capture)]
        for side, check in (("max", "setup"), ("min", "hold")):
            fields = sides.get(side)
            if fields is None or int(fields["paths"]) == 0:
                verdicts.append(f"{corner} {mode} core paths {launch}->{capture} {check} has no paths")
                continue
            line(f"path_skew {launch}->{capture} {check}", abs(float(fields["worst_skew_ps"])), SKEW_LIMIT,
                 f" ({fields['paths']} paths, every startpoint of each endpoint, worst {fields['path']})")
            if int(fields.get("scan_paths", "0")):
                line(f"path_skew_scan_data {launch}->{capture} {check}", abs(float(fields["scan_worst_skew_ps"])), None,
                     f" ({fields['scan_paths']} paths from lockup latches or into scan inputs, idle in func)")
    for launch, capture in CROSSINGS:
        sides = figures["crossings"].get((launch, capture))
        if sides is None:
            # Scan shift has one clock, so it has no such crossing.
            lines.append(f"clock {corner} {mode} crossing {launch}->{capture}: clocks absent in this mode")
            if mode == "func":
                verdicts.append(f"{corner} {mode} crossing {launch}->{capture} absent")
            continue
        for side, check in (("max", "setup"), ("min", "hold")):
            fields = sides.get(side)
            if fields is None:
                verdicts.append(f"{corner} {mode} crossing {launch}->{capture} {side} missing")
                continue
            if int(fields["paths"]) == 0:
                lines.append(f"clock {corner} {mode} crossing {launch}->{capture} {check}: no paths")
                verdicts.append(f"{corner} {mode} crossing {launch}->{capture} {check} has no paths")
                continue
            line(f"crossing_skew {launch}->{capture} {check}", abs(float(fields["worst_skew_ps"])), CROSSING_LIMIT,
                 f" ({fields['paths']} paths, every startpoint of each endpoint, {fields.get('port_paths', '0')}"
                 f" port paths left out, worst {fields['path']})")
            if int(fields.get("scan_paths", "0")):
                line(f"crossing_skew_scan_data {launch}->{capture} {check}", abs(float(fields["scan_worst_skew_ps"])), None,
                     f" ({fields['scan_paths']} paths from lockup latches or into scan inputs, idle in func)")
    for launch, capture in INFO_CROSSINGS.get(mode, []):
        sides = figures["crossings"][(launch, capture)]
        for side, check in (("max", "setup"), ("min", "hold")):
            fields = sides.get(side)
            if fields is None or int(fields["paths"]) == 0:
                verdicts.append(f"{corner} {mode} crossing {launch}->{capture} {check} has no paths")
                continue
            source = "clock pin arrivals" if fields["source"] == "pins" else "path reports"
            line(f"crossing_skew {launch}->{capture} {check}", float(fields["worst_skew_ps"]), None,
                 f" (capture less launch, between trees, {fields['paths']} paths, from {source},"
                 f" worst {fields['path']})")
    for root in ROOTS if mode == "func" else []:
        gate = figures["gates"][root]
        arrival = figures["tree"]["roots"][root]["clock_arrival_ps"]
        lines.append(f"clock {corner} {mode} gate_enable {root} setup slack {float(gate['setup_slack_ps']):.1f} ps,"
                     f" hold slack {float(gate['hold_slack_ps']):.1f} ps, for information, judged by sign-off"
                     f" (clock at the gate {arrival} ps, enable from {gate['setup_start']})")
    slew = figures["slew"]
    if slew is None:
        verdicts.append(f"{corner} {mode} slew missing")
    elif slew["limit_ps"] == "none":
        lines.append(f"clock {corner} {mode} clock_pin_slew {float(slew['worst_ps']):.1f} ps over {slew['pins']} tree pins,"
                     " no clock-path max transition in the SDC")
    else:
        line("clock_pin_slew", float(slew["worst_ps"]), float(slew["limit_ps"]), f" ({slew['over']} pins over)")


def describe_tree(tree, lines):
    """The clock tree as built: root gates, trunk, root delays, levels and cells."""
    for root in ROOTS:
        gate = tree["roots"][root]
        lines.append(f"tree root gate {root}: {gate['instance']} {gate['cell']} at ({gate['x_um']}, {gate['y_um']}) um,"
                     f" {gate['trunk_cells']} trunk cells above it")
    for stage, cell in enumerate(tree["trunk"], 1):
        lines.append(f"tree trunk {stage}: {cell['instance']} {cell['cell']} at ({cell['x_um']}, {cell['y_um']}) um")
    for root, path in tree.get("trunk_split", {}).items():
        lines.append(f"tree trunk of the {root} gate differs: {' '.join(path)}")
    for domain, chain in tree["root_delay"].items():
        for stage, cell in enumerate(chain, 1):
            lines.append(f"tree root delay {domain} {stage}: {cell['instance']} {cell['cell']}"
                         f" at ({cell['x_um']}, {cell['y_um']}) um")
    for domain in DOMAINS:
        levels = tree["levels"][domain]
        below_gate = ""
        if domain in ("core_gated", "half", "quarter"):
            below_gate = f"{levels['root_min']} to {levels['root_max']} below the root gate, "
        lines.append(f"tree levels {domain}: {below_gate}{levels['port_min']} to {levels['port_max']} from the port")
    for group in ["trunk", "root_gates"] + DOMAINS:
        cells = tree["cells"].get(group, {})
        counts = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        lines.append(f"tree cells {group}: {sum(cells.values())} ({counts})")


def read_spare_flops(path):
    """Instance names of the spare flops in a spare list (instance, cell, island, x, y, orientation, tie net)."""
    flops = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"unread line: {line.rstrip()}")
            if fields[1].startswith("SDF") or fields[1].startswith("DFF"):
                flops.add(fields[0])
    if not flops:
        raise ValueError("no spare flops")
    return flops


def read_used_flops(path, spares_path):
    """Spare flops of a list of used spares (instance, cell and island, then columns of its own)."""
    listed = {}
    with open(spares_path) as handle:
        for line in handle:
            if not line.startswith("#") and line.strip():
                fields = line.rstrip("\n").split("\t")
                listed[fields[0]] = fields[1:3]
    rows = set()
    flops = set()
    header = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = header or line.lstrip("#").split()[:3] == ["instance", "cell", "island"]
                continue
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"unread line: {line.rstrip()}")
            if fields[0] in rows:
                raise ValueError(f"{fields[0]} appears twice")
            if listed.get(fields[0]) != fields[1:3]:
                raise ValueError(f"{' '.join(fields[:3])} is not on the spare list {spares_path}")
            rows.add(fields[0])
            if fields[1].startswith("SDF") or fields[1].startswith("DFF"):
                flops.add(fields[0])
    if not header:
        raise ValueError("no header '# instance cell island ...'")
    if not rows:
        raise ValueError("no used spares")
    return flops


def judge_tied(corner, mode, tied, spare_flops, verdicts, lines, used_flops=None):
    """Tied clock pins must be exactly the spare flops of the list, less the used ones."""
    if used_flops is not None:
        expected = spare_flops - used_flops
        extra = sorted(set(tied) - spare_flops)
        absent = sorted(expected - set(tied))
        lines.append(f"clock {corner} {mode} tied: {len(tied)} clock pins held by tie cells,"
                     f" {len(spare_flops)} spare flops listed, {len(used_flops)} of them used, {len(expected)} to be tied")
        for name in sorted(used_flops & set(tied)):
            verdicts.append(f"{corner} {mode} used spare flop {name}: clock pin still tied by {tied[name]}")
        if extra:
            verdicts.append(f"{corner} {mode} tied clock pins not on the spare list: {', '.join(extra[:5])}"
                            + (f" and {len(extra) - 5} more" if len(extra) > 5 else ""))
        if absent:
            verdicts.append(f"{corner} {mode} unused spare flops whose clock pin is not tied: {', '.join(absent[:5])}"
                            + (f" and {len(absent) - 5} more" if len(absent) > 5 else ""))
        return
    extra = sorted(set(tied) - spare_flops)
    absent = sorted(spare_flops - set(tied))
    lines.append(f"clock {corner} {mode} tied: {len(tied)} clock pins held by tie cells,"
                 f" {len(spare_flops)} spare flops listed")
    if extra:
        verdicts.append(f"{corner} {mode} tied clock pins not on the spare list: {', '.join(extra[:5])}"
                        + (f" and {len(extra) - 5} more" if len(extra) > 5 else ""))
    if absent:
        verdicts.append(f"{corner} {mode} spare flops whose clock pin is not tied: {', '.join(absent[:5])}"
                        + (f" and {len(absent) - 5} more" if len(absent) > 5 else ""))


def judge_used(corner, mode, used, used_flops, verdicts, lines):
    """Every used spare flop is clocked from clk_apb through the APB tree."""
    for name in sorted(used_flops):
        fields = used.get(name)
        if fields is None:
            verdicts.append(f"{corner} {mode} no figures for used spare flop {name}")
            continue
        state = fields.get("state")
        if state == "reached" and fields.get("domain") == "apb":
            if "insertion_ps" not in fields:
                verdicts.append(f"{corner} {mode} used spare flop {name}: no clock arrival")
                continue
            lines.append(f"clock {corner} {mode} used {fields['pin']} on the APB tree: net {fields['net']} from"
                         f" {fields['driver']} {fields['cell']}, insertion {float(fields['insertion_ps']):.1f} ps"
                         f" (early {float(fields['early_ps']):.1f} ps)")
        elif state == "reached":
            verdicts.append(f"{corner} {mode} used spare flop {name}: clock pin on the {fields['domain']} tree"
                            f" (net {fields['net']}), not reached from clk_apb")
        elif state == "tied":
            # judge_tied names the tie cell
            continue
        elif state == "absent":
            verdicts.append(f"{corner} {mode} used spare flop {name} is not in the layout")
        else:
            verdicts.append(f"{corner} {mode} used spare flop {name}: clock pin {state} (net {fields.get('net', 'none')})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final/fse_final.def")
    parser.add_argument("--parasitics", default="auto", choices=["auto", "estimate", "extract"],
                        help="auto extracts a routed DEF and estimates a placed one")
    parser.add_argument("--spef-dir", help="folder with one SPEF for each corner, named after it")
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, for a layout without a tree; never passes")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--reports", action="store_true", help="judge the reports already in --out, without running")
    parser.add_argument("--out", default="build/own/clocks")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--spares", help="spare list of the layout; its flops are the only clock pins that may be tied")
    parser.add_argument("--used", help="list of the used spares; their flops must be clocked on the APB tree (needs --spares)")
    args = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    lines = []
    # The grade picks the functional constraints, as in flow/settings.tcl.
    grade = os.environ.get("FSE_GRADE", "1350")
    sdc = {"func": "constraints/fse_func.sdc" if grade == "1350" else f"constraints/fse_{grade}_func.sdc",
           "shift": "constraints/fse_shift.sdc"}
    inputs = [SCRIPT, "flow/settings.tcl"] + [sdc[mode] for mode in args.modes]
    if args.spares:
        inputs.append(args.spares)
    if args.used:
        inputs.append(args.used)
    if not args.reports:
        inputs.append(args.def_path)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if args.spef_dir and not os.path.isdir(args.spef_dir):
        missing.append(args.spef_dir)
    if missing:
        print("missing input: " + " ".join(missing))
        print("CLOCKS FAIL")
        return 1
    os.makedirs(args.out, exist_ok=True)
    spare_flops = set()
    if args.spares:
        try:
            spare_flops = read_spare_flops(args.spares)
        except ValueError as error:
            print(f"spare list {args.spares}: {error}")
            print("CLOCKS FAIL")
            return 1
    used_flops = None
    if args.used:
        if not args.spares:
            print("--used needs --spares")
            print("CLOCKS FAIL")
            return 1
        try:
            used_flops = read_used_flops(args.used, args.spares)
        except (ValueError, IndexError) as error:
            print(f"used spares {args.used}: {error}")
            print("CLOCKS FAIL")
            return 1
        args.used_names = " ".join(sorted(used_flops))

    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    if not args.reports:
        # Every session reads one copy of the layout, which the flow may rewrite meanwhile.
        layout = os.path.join(args.out, "layout.def")
        shutil.copyfile(args.def_path, layout)
        args.def_path = layout
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda session: run_session(*session, args), sessions))
        for corner, mode, code, stem in runs:
            if code != 0:
                failures.append(f"{corner} {mode} session ended with {code} (log {stem}.log)")

    results = {}
    tree_lines = []
    first_tree = None
    for corner, mode in sessions:
        path = os.path.join(args.out, f"{corner}_{mode}.txt")
        try:
            figures = parse_report(path)
        except ValueError as error:
            failures.append(f"{corner} {mode} report {path}: {error}")
            continue
        lines.append(f"clock {corner} {mode}: {figures['session']}")
        judge(corner, mode, figures, failures, lines)
        judge_tied(corner, mode, figures["tied"], spare_flops, failures, lines, used_flops)
        if used_flops is not None:
            judge_used(corner, mode, figures["used"], used_flops, failures, lines)
        if "clocks ideal" in figures["session"]:
            failures.append(f"{corner} {mode} clocks are ideal")
        # The structure is the same in every session; only the arrivals at the gates move.
        structure = json.dumps({key: value for key, value in figures["tree"].items() if key != "roots"}, sort_keys=True)
        structure += json.dumps({root: {key: value for key, value in gate.items() if key != "clock_arrival_ps"}
                                 for root, gate in figures["tree"]["roots"].items()}, sort_keys=True)
        if first_tree is None or structure != first_tree:
            tree_lines.append(f"tree from the {corner} {mode} session"
                              + (", which differs from the first" if first_tree else ""))
            describe_tree(figures["tree"], tree_lines)
            first_tree = first_tree or structure
        results[f"{corner}_{mode}"] = {
            "session": figures["session"], "domains": figures["domains"], "slew": figures["slew"],
            "tree": figures["tree"], "gates": figures["gates"],
            "crossings": {f"{launch}->{capture}": sides for (launch, capture), sides in figures["crossings"].items()}}
        if used_flops is not None:
            results[f"{corner}_{mode}"]["used"] = figures["used"]

    for line in tree_lines + lines:
        print(line)
    with open(os.path.join(args.out, "clocks.json"), "w") as handle:
        json.dump({"results": results, "failures": failures}, handle, indent=1)
    if failures:
        print(f"CLOCKS FAIL: {len(failures)} items: " + "; ".join(failures))
        return 1
    print("CLOCKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
