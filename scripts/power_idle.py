#!/usr/bin/env python3
"""Standard-cell power in vertical blanking against full load, from the workload run on the layout's netlist."""

import argparse
import dataclasses
import gzip
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDLE_LIMIT_PCT = 15.0
UNANNOTATED_LIMIT = 0.01
WORKLOAD = "+test=workload"
WINDOWS = {"full": ("active_start_ns", "active_end_ns"), "idle": ("blank_start_ns", "blank_end_ns")}
WINDOW_NAMES = {"active_start_ns": "active frame, from the first to the last accepted quad",
                "blank_start_ns": "vertical blanking with the root gates closed"}
RING_NAMES = ["fovea", "middle", "periphery"]
KIT_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
KIT_FLAVOURS = ["LVT", "SLVT", "RVT"]
POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]

# Verilator has no $dumpvars window of its own, so this harness opens the SAIF at the window's start and
# ends the run at its end. The SAIF's duration then counts from time zero and is corrected afterwards.
HARNESS = """`timescale 1ns/1ps
module fse_power_top;
  fse_tb bench ();
  string saif_file;
  real from_ns;
  real to_ns;
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      void'($value$plusargs("from_ns=%f", from_ns));
      void'($value$plusargs("to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $display("SAIF window %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited {result.returncode} (log {log})")
    with open(log) as handle:
        return handle.read()


def kit_libraries():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    found = []
    for group in KIT_GROUPS:
        for flavour in KIT_FLAVOURS:
            names = sorted(n for n in os.listdir(lib_dir) if n.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_"))
            if not names:
                raise Failure(f"no TT Liberty for {group} {flavour} in {lib_dir}")
            found.append(os.path.join(lib_dir, names[0]))
    return found


def liberty_conditions(path):
    """Nominal voltage and temperature of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise Failure(f"{path}: no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def case_programs(path):
    """Register programs and frames of a bench case file, decoded as the engine reads its active set."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import fse_model
    import make_cases
    programs = {}
    frames = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            kind = word >> 60
            group = (word >> 56) & 0xF
            if kind == make_cases.CFG_WRITE:
                programs.setdefault(group, {})[(word >> 32) & 0xFFF] = word & 0xFFFFFFFF
            elif kind == make_cases.CFG_FRAME:
                frames.append((group, word & 0xFFFFFFFF))
            elif kind == make_cases.CFG_END:
                break
            else:
                raise Failure(f"{path}: unread word {line}")
    if not frames or any(group not in programs for group, _ in frames):
        raise Failure(f"{path}: no frame, or a frame without its program")
    return {group: fse_model.config_from_registers(regs) for group, regs in programs.items()}, frames


def bench_settings(path, test):
    """Testbench variables that the test sets, directly or through a task that does nothing else."""
    with open(path) as handle:
        text = handle.read()
    tasks = dict(re.findall(r"^\s*task automatic (\w+)\(.*?\);(.*?)^\s*endtask", text, re.M | re.S))
    body = tasks.get(f"test_{test}")
    if body is None:
        raise Failure(f"{path}: no task test_{test}")
    assignment = r"^\s*(u_\w+\.\w+\s*=\s*[^;]+);"
    settings = []
    for called, direct in re.findall(rf"^\s*(\w+)\(.*?\);|{assignment}", body, re.M):
        if direct:
            settings.append(direct)
        elif called in tasks:
            statements = [line for line in tasks[called].splitlines() if line.strip()]
            found = re.findall(assignment, tasks[called], re.M)
            if found and len(found) == len(statements):
                settings += found
    return [re.sub(r"\s+", " ", setting) for setting in settings]


def describe_workload(log, bench, plusargs, sim_binary):
    """Lines that state the run behind every figure: bench, case, settings and what the run did."""
    test = WORKLOAD.split("=", 1)[1]
    header = re.search(r"^test (\w+), seed (\d+), core period ([0-9.]+) ns", log, re.M)
    summary = re.search(rf"^{test}: (\d+) frames, (\d+) quads, (\d+) bursts, (\d+) beats, (\d+) errors", log, re.M)
    if not header or not summary or header.group(1) != test:
        raise Failure(f"the {test} run prints no test line or summary")
    case = os.path.join("tests", "cases", f"{test}.cfg")
    programs, frames = case_programs(case)
    lines = [f"power workload: {bench['top']} run {' '.join(plusargs)} (bench seed {header.group(2)}, core period "
             f"{header.group(3)} ns), on the layout's netlist ({sim_binary})"]
    for frame, (group, seed) in enumerate(frames):
        cfg = programs[group]
        lines.append(f"power workload frame {frame} from {case}: program {group}, DRAM seed 0x{seed:08x}, "
                     f"frame region {cfg.frame_width} x {cfg.frame_height} pixels, "
                     f"gaze ({cfg.gaze_x}, {cfg.gaze_y}), fovea radius {math.sqrt(cfg.fovea_radius_sq):.1f} "
                     f"(squared {cfg.fovea_radius_sq}), middle radius {math.sqrt(cfg.middle_radius_sq):.1f} "
                     f"(squared {cfg.middle_radius_sq})")
        for k, ring in enumerate(cfg.rings):
            if ring.band_scale:
                band = (f"blend band from radius {math.sqrt(ring.band_start):.1f} "
                        f"(start {ring.band_start}, scale {ring.band_scale})")
            else:
                band = "no blend band"
            lines.append(f"power workload frame {frame} ring {k} ({RING_NAMES[k]}): origin ({ring.origin_x}, "
                         f"{ring.origin_y}) pixels, {ring.width} x {ring.height} texels, "
                         f"{1 << k} pixel{'s' if k else ''} a texel, "
                         f"base 0x{ring.base_addr:x} pitch {ring.base_pitch} pages, coarse 0x{ring.coarse_addr:x} "
                         f"pitch {ring.coarse_pitch} pages, {band}")
    settings = bench_settings(bench["files"][-1], test)
    lines.append(f"power workload bench settings: {', '.join(settings) if settings else 'none'}")
    frames_run, quads, bursts, beats, errors = summary.groups()
    rate = re.search(r"^FIGURE pixels_per_kcycle (\d+)", log, re.M)
    lines.append(f"power workload run: {frames_run} frames, {quads} quads, {bursts} bursts, {beats} beats, "
                 f"{errors} errors, {rate.group(1) if rate else 'no'} pixels per 1000 core cycles")
    workload = {"plusargs": plusargs, "seed": int(header.group(2)), "case": case, "settings": settings,
                "frames": [{"program": group, "seed": seed, "config": dataclasses.asdict(programs[group])}
                           for group, seed in frames]}
    return lines, workload


def macro_counts(netlist, macros):
    """Instances of each budgeted macro in the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    return {macro: len(re.findall(rf"^\s*{macro}\s", text, re.M)) for macro in macros}


def is_routed(def_path):
    """True when the signal nets carry wires; the supply grid alone does not count."""
    with open(def_path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    return bool(nets and re.search(r"\+ ROUTED|\bNEW M\d", nets.group(1)))


def read_saif(path, window_ns):
    """Nets of the top scope with their transitions per second and share of time high."""
    with open(path) as handle:
        text = handle.read()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    if not timescale:
        raise Failure(f"{path}: no TIMESCALE")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    window = window_ns / unit_ns
    net_pattern = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    nets = {}
    scope = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            scope.append(line.split()[1])
        elif line == "(NET":
            scope.append("(NET")
        elif line == ")":
            if scope:
                scope.pop()
        elif scope[-3:] == ["bench", "dut", "(NET"]:
            found = net_pattern.match(line)
            if not found:
                raise Failure(f"{path}: unread line {line}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            nets[name] = (int(found.group(3)) / (window_ns * 1e-9), min(1.0, int(found.group(2)) / window))
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def netlist_pins(path):
    """Instance pins on each net of the simulated netlist, as instance/PIN without escapes."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    pins = {}
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("wire", "input", "output", "inout", "assign"):
            continue
        instance = found.group(2).lstrip("\\")
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)\s*\)", found.group(3)):
            if nets.startswith("{"):
                # A bus port takes a concatenation, most significant bit first.
                bits = re.findall(r"\\\S+|[^\s,{}]+", nets)
                for index, net in enumerate(bits):
                    pins.setdefault(net.lstrip("\\"), []).append(f"{instance}/{pin}[{len(bits) - 1 - index}]")
            else:
                pins.setdefault(nets.lstrip("\\"), []).append(f"{instance}/{pin}")
    if not pins:
        raise Failure(f"{path}: no instances")
    # A port is a pin of the top too.
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):\d+\]\s+)?(\S+)\s*;", body, re.M):
        for bit in (range(int(width) + 1) if width else [None]):
            port = name if bit is None else f"{name}[{bit}]"
            pins.setdefault(port, []).append(port)
    return pins


def parse_power(text):
    """Per window: annotation counts and the report's group rows in watts."""
    windows = {}
    for block in re.split(r"^window ", text, flags=re.M)[1:]:
        head = re.match(r"(\w+) annotated_pins (\d+) unknown_nets (\d+)", block)
        if not head:
            raise Failure("power report: unread window line")
        rows = {}
        for group in POWER_GROUPS + ["Total"]:
            row = re.search(rf"^{group}\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)", block, re.M)
            if not row:
                raise Failure(f"power report, window {head.group(1)}: no {group} row")
            rows[group] = [float(value) for value in row.groups()]
        unannotated = re.search(r"^unannotated\s+(\d+)", block, re.M)
        if not unannotated:
            raise Failure(f"power report, window {head.group(1)}: no annotation count")
        windows[head.group(1)] = {"annotated_pins": int(head.group(2)), "unknown_nets": int(head.group(3)),
                                  "unannotated_pins": int(unannotated.group(1)), "rows": rows}
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final/fse_final.def")
    parser.add_argument("--parasitics", default="auto", help="auto, estimate, extract or a SPEF file at TT")
    parser.add_argument("--out", default="build/own/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", metavar="DIR",
                        help="take the built simulation from an earlier run's folder, with its runs where present")
    parser.add_argument("--swap-windows", action="store_true",
                        help="measure the active window as idle and the reverse, which must fail")
    parser.add_argument("--design", default="design.json", help="design description that names the bench and the core period")
    parser.add_argument("--limits", default="signoff/fse.limits.toml", help="limits that give the macro power budgets")
    parser.add_argument("--sdc", default="constraints/fse_func.sdc", help="functional constraints of the grade")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        return measure(args)
    except Failure as error:
        print(f"POWER FAIL: {error}")
        return 1


def measure(args):
    if not os.path.isfile(args.design):
        raise Failure(f"missing input: {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    core_period_ns = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0]
    if not os.path.isfile(args.limits):
        raise Failure(f"missing input: {args.limits}")
    with open(args.limits, "rb") as handle:
        # Specification's power budget per macro (mW), not measured here
        macro_budget_mw = tomllib.load(handle)["power"]["macro_mw"]
    models = sorted(os.path.join("sim/models", name) for name in os.listdir("sim/models") if name.endswith(".v"))
    case = os.path.join("tests", "cases", WORKLOAD.split("=", 1)[1] + ".cfg")
    inputs = [args.def_path, "scripts/power_idle.tcl", args.sdc, case, "model/fse_model.py",
              "model/make_cases.py"] + bench["files"] + models
    if args.parasitics.endswith(".spef"):
        inputs.append(args.parasitics)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure("missing input: " + " ".join(missing))
    if not bench["files"][-1].endswith(f"{bench['top']}.sv"):
        raise Failure(f"{args.design}: the bench files do not end with the top, {bench['top']}.sv")
    if WORKLOAD not in bench["plusargs"]:
        raise Failure(f"{args.design} has no {WORKLOAD} run")
    out = args.out
    os.makedirs(out, exist_ok=True)

    # Netlist, simulation and power all read one copy of the layout, which the flow may rewrite meanwhile.
    sim_dir = args.reuse or out
    layout = os.path.join(sim_dir, "layout.def")
    if args.reuse:
        if not os.path.exists(layout):
            raise Failure(f"missing input: {layout}")
    else:
        shutil.copyfile(args.def_path, layout)
    env = dict(os.environ, POWER_DEF=layout, POWER_OUT=out, POWER_SDC=args.sdc, FSE_THREADS=str(args.threads))

    # Netlist and cell models
    sim_binary = os.path.join(sim_dir, "obj", "power_sim")
    if args.reuse and not os.path.exists(sim_binary):
        raise Failure(f"missing input: {sim_binary}")
    if not args.reuse:
        run([args.openroad, "-no_splash", "-exit", "scripts/power_idle.tcl"], os.path.join(out, "netlist.log"),
            args.timeout, dict(env, POWER_STEP="netlist"))
        # Kit cells from their Liberty functions; the clock gate has none there, so its model is the project's.
        reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in kit_libraries())
        run([args.yosys, "-q", "-p", f"{reads} write_verilog -noattr {out}/cells.v"], os.path.join(out, "cells.log"),
            args.timeout, dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
        with open(os.path.join(out, "fse_power_top.sv"), "w") as handle:
            handle.write(HARNESS)
        # Only the netlist's own nets are traced: tracing the cells' insides multiplied the generated C++
        # several times over, and the compiler then took hours. The bench's top file stays traced, or
        # nothing below it is.
        with open(os.path.join(out, "tracing.vlt"), "w") as handle:
            handle.write("`verilator_config\n")
            for path in [f"{out}/cells.v"] + models + bench["files"][:-1]:
                handle.write(f'tracing_off -file "*{os.path.basename(path)}"\n')
        command = [args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTITOP", "--trace-saif", "--trace-underscore", "--x-initial", "unique",
                   "--x-assign", "unique", "-j", str(args.threads), "--Mdir", os.path.join(out, "obj"),
                   "--output-split", "20000", "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
                   "-MAKEFLAGS", "OPT_SLOW=-O0", "-o", "power_sim", "--top-module", "fse_power_top",
                   f"{out}/tracing.vlt", f"{out}/cells.v"] + models + [f"{out}/fse_netlist.v"] + bench["files"] + [f"{out}/fse_power_top.sv"]
        run(command, os.path.join(out, "build.log"), args.timeout)

    # Workload on the netlist
    plusargs = [WORKLOAD, f"+period_ns={core_period_ns}", "+verilator+rand+reset+0"]
    log_path = os.path.join(sim_dir, "workload.log")
    if not (args.reuse and os.path.exists(log_path)):
        run([sim_binary] + plusargs, log_path, args.timeout)
    with open(log_path) as handle:
        log = handle.read()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        raise Failure(f"the workload run does not pass on the netlist (log {out}/workload.log)")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", log, re.M)}
    windows = {}
    for window, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            raise Failure(f"the workload run prints no {start} or {end}")
        windows[window] = (figures[start], figures[end])
    names = {window: WINDOW_NAMES[start] for window, (start, _) in WINDOWS.items()}
    if args.swap_windows:
        windows = {"full": windows["idle"], "idle": windows["full"]}
        names = {"full": names["idle"], "idle": names["full"]}
    workload_lines, workload = describe_workload(log, bench, plusargs, sim_binary)

    # Activity of each window
    pins_of = netlist_pins(os.path.join(sim_dir, "fse_netlist.v"))
    for window, (start, end) in windows.items():
        saif = os.path.join(sim_dir, f"window_{start:.0f}_{end:.0f}.saif")
        if not (args.reuse and os.path.exists(saif)):
            run([sim_binary] + plusargs + [f"+saif={saif}", f"+from_ns={start}", f"+to_ns={end}"],
                os.path.join(sim_dir, f"window_{start:.0f}_{end:.0f}.log"), args.timeout)
        nets = read_saif(saif, end - start)
        # Activity goes to the pins on each net, because the layout's net names need not be the netlist's.
        with open(os.path.join(out, f"activity_{window}.txt"), "w") as handle:
            for name, (density, duty) in sorted(nets.items()):
                for pin in pins_of.get(name, []):
                    handle.write(f"{{{pin}}} {density:.6e} {duty:.6f}\n")

    # Power at TT
    parasitics = args.parasitics
    if parasitics == "auto":
        parasitics = "extract" if is_routed(layout) else "estimate"
    run([args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", "scripts/power_idle.tcl"],
        os.path.join(out, "power.log"), args.timeout, dict(env, POWER_STEP="power", POWER_PARASITICS=parasitics))
    with open(os.path.join(out, "power.txt")) as handle:
        measured = parse_power(handle.read())
    if set(measured) != set(windows):
        raise Failure("power report lacks a window")

    # Power from guessed activity is no measurement, so every pin but a few must take the simulation's.
    for window, figures in measured.items():
        share = figures["unannotated_pins"] / max(1, figures["annotated_pins"] + figures["unannotated_pins"])
        if share > UNANNOTATED_LIMIT:
            raise Failure(f"{figures['unannotated_pins']} pins have no simulated activity in the {window} window")

    cell_mw = {}
    macro_mw = {}
    lib = kit_libraries()[0]
    voltage, temperature = liberty_conditions(lib)
    for line in workload_lines:
        print(line)
    print(f"power corner TT ({voltage} V, {temperature:.0f} C) from the kit's TT Liberty, SRAMs by their typical "
          f"views, parasitics {parasitics}, on {args.def_path} (copied to {layout})")
    print("power activity: SAIF of the netlist simulation over each window, set on every instance pin and port")
    for window, (start, end) in windows.items():
        rows = measured[window]["rows"]
        cell_mw[window] = 1e3 * sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
        macro_mw[window] = 1e3 * rows["Macro"][3]
        print(f"power {window} window: {names[window]}, {start:.0f} to {end:.0f} ns "
              f"({(end - start) / core_period_ns:.0f} core cycles), {measured[window]['annotated_pins']} pins "
              f"annotated, {measured[window]['unannotated_pins']} not, {measured[window]['unknown_nets']} simulated "
              f"pins and nets not in the layout")
        print(f"figure {window}_cell_mw {cell_mw[window]:.4f} (sequential {1e3 * rows['Sequential'][3]:.4f}, "
              f"combinational {1e3 * rows['Combinational'][3]:.4f}, clock {1e3 * rows['Clock'][3]:.4f}, "
              f"leakage {1e3 * sum(rows[g][2] for g in ('Sequential', 'Combinational', 'Clock')):.4f})")

    # Macros by budget
    counts = macro_counts(os.path.join(sim_dir, "fse_netlist.v"), macro_budget_mw)
    budget_mw = {macro: count * macro_budget_mw[macro] for macro, count in counts.items()}
    for macro, count in counts.items():
        print(f"power macro budget {macro}: {count} at {macro_budget_mw[macro]:.2f} mW, {budget_mw[macro]:.1f} mW, "
              "for information, not measured")
    print(f"power macro budget in all {sum(budget_mw.values()):.1f} mW, for information; the macros' typical "
          f"Liberty gives {macro_mw['full']:.4f} mW in the full window and {macro_mw['idle']:.4f} mW idle, and "
          "neither is in the figures above")

    if cell_mw["full"] <= 0:
        raise Failure("full-load power is not positive")
    ratio = 100.0 * cell_mw["idle"] / cell_mw["full"]
    over = ratio > IDLE_LIMIT_PCT
    print(f"figure idle_pct {ratio:.2f} limit {IDLE_LIMIT_PCT:.0f} {'FAIL' if over else 'pass'} "
          f"(idle over full-load standard-cell power, {cell_mw['idle']:.4f} / {cell_mw['full']:.4f} mW)")
    with open(os.path.join(out, "power.json"), "w") as handle:
        json.dump({"def": args.def_path, "workload": workload, "windows_ns": windows, "window_names": names,
                   "corner": {"liberty": "TT", "voltage": voltage, "temperature": temperature},
                   "parasitics": parasitics, "cell_mw": cell_mw, "macro_liberty_mw": macro_mw,
                   "macro_budget_mw": budget_mw, "idle_pct": ratio, "limit_pct": IDLE_LIMIT_PCT}, handle, indent=1)
    print("POWER FAIL: idle power over the limit" if over else "POWER PASS")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
