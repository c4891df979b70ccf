#!/usr/bin/env python3
"""Standard-cell power in vertical blanking against full load, from the workload run on the layout's netlist."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDLE_LIMIT_PCT = 15.0
UNANNOTATED_LIMIT = 0.01
WORKLOAD = "+test=workload"
CORE_PERIOD_NS = 0.74074
WINDOWS = {"full": ("active_start_ns", "active_end_ns"), "idle": ("blank_start_ns", "blank_end_ns")}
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
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    models = sorted(os.path.join("sim/models", name) for name in os.listdir("sim/models") if name.endswith(".v"))
    inputs = [args.def_path, "scripts/power_idle.tcl", "constraints/fse_func.sdc"] + bench["files"] + models
    if args.parasitics.endswith(".spef"):
        inputs.append(args.parasitics)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure("missing input: " + " ".join(missing))
    if not bench["files"][-1].endswith(f"{bench['top']}.sv"):
        raise Failure(f"design.json's bench files do not end with the top, {bench['top']}.sv")
    if WORKLOAD not in bench["plusargs"]:
        raise Failure(f"design.json has no {WORKLOAD} run")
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
    env = dict(os.environ, POWER_DEF=layout, POWER_OUT=out, FSE_THREADS=str(args.threads))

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
    plusargs = [WORKLOAD, f"+period_ns={CORE_PERIOD_NS}", "+verilator+rand+reset+0"]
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
    if args.swap_windows:
        windows = {"full": windows["idle"], "idle": windows["full"]}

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
    print(f"power workload {WORKLOAD} on {args.def_path} (copied to {layout}), TT, parasitics {parasitics}")
    for window, (start, end) in windows.items():
        rows = measured[window]["rows"]
        cell_mw[window] = 1e3 * sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
        print(f"power {window} window {start:.0f} to {end:.0f} ns ({(end - start) / CORE_PERIOD_NS:.0f} core cycles), "
              f"{measured[window]['annotated_pins']} pins annotated, {measured[window]['unannotated_pins']} not, "
              f"{measured[window]['unknown_nets']} simulated pins and nets not in the layout")
        print(f"figure {window}_cell_mw {cell_mw[window]:.4f} (sequential {1e3 * rows['Sequential'][3]:.4f}, "
              f"combinational {1e3 * rows['Combinational'][3]:.4f}, clock {1e3 * rows['Clock'][3]:.4f}, "
              f"leakage {1e3 * sum(rows[g][2] for g in ('Sequential', 'Combinational', 'Clock')):.4f}; "
              f"macros {1e3 * rows['Macro'][3]:.4f} left out)")
    if cell_mw["full"] <= 0:
        raise Failure("full-load power is not positive")
    ratio = 100.0 * cell_mw["idle"] / cell_mw["full"]
    over = ratio > IDLE_LIMIT_PCT
    print(f"figure idle_pct {ratio:.2f} limit {IDLE_LIMIT_PCT:.0f} {'FAIL' if over else 'pass'}")
    with open(os.path.join(out, "power.json"), "w") as handle:
        json.dump({"def": args.def_path, "workload": WORKLOAD, "windows_ns": windows, "parasitics": parasitics,
                   "cell_mw": cell_mw, "idle_pct": ratio, "limit_pct": IDLE_LIMIT_PCT}, handle, indent=1)
    print("POWER FAIL: idle power over the limit" if over else "POWER PASS")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
