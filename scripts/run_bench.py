#!/usr/bin/env python3
"""Builds the top-level testbench with Verilator and runs every bench entry."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH_FILES = [
    "tb/fse_tb_pkg.sv",
    "tb/fse_tb_clock_ctrl.sv",
    "tb/fse_tb_apb.sv",
    "tb/fse_tb_axi.sv",
    "tb/fse_tb_sink.sv",
    "tb/fse_tb.sv",
]

# Used until design.json lists the runs
PLUSARGS = [
    "+test=workload",
    "+test=gaze +seed=2",
    "+test=frames +seed=3",
    "+test=bank_collision +seed=4",
    "+test=backpressure +seed=5",
    "+test=axi_error +seed=6",
    "+test=commit +seed=7",
    "+test=registers +seed=8",
    "+test=reset_core +seed=9",
    "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
    "+test=phase +seed=11",
]

PERIOD_NS = 0.74074


def design_setup():
    path = os.path.join(ROOT, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        bench = design.get("bench") or {}
        clocks = design.get("clocks") or []
        period = clocks[0].get("period_ns") if clocks else None
        return {
            "files": design["files"],
            "inc": design.get("inc") or [],
            "defines": design.get("defines") or [],
            "bench_files": bench.get("files") or BENCH_FILES,
            "bench_inc": bench.get("inc") or [],
            "bench_defines": bench.get("defines") or [],
            "top": bench.get("top") or "fse_tb",
            "plusargs": bench.get("plusargs") or PLUSARGS,
            "timescale": bench.get("timescale") or "1ns/1ps",
            "period": period or PERIOD_NS,
        }
    rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    package = os.path.join(ROOT, "rtl", "fse_pkg.sv")
    rtl = [package] + [f for f in rtl if f != package]
    return {
        "files": [os.path.relpath(f, ROOT) for f in rtl],
        "inc": [], "defines": [], "bench_files": BENCH_FILES, "bench_inc": [], "bench_defines": [],
        "top": "fse_tb", "plusargs": PLUSARGS, "timescale": "1ns/1ps", "period": PERIOD_NS,
    }


def define_options(defines):
    if isinstance(defines, dict):
        defines = [f"{k}={v}" if v is not None else k for k, v in defines.items()]
    return [f"+define+{d}" for d in defines]


def build(setup, folder, jobs, with_models=True):
    models = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "sim", "models", "*.v")))
    if not with_models:
        models = []
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", setup["timescale"], "--top-module", setup["top"],
               "-j", str(jobs), "--build-jobs", str(jobs), "-Mdir", os.path.join(folder, "obj"),
               "-o", "fse_bench"]
    for include in setup["inc"] + setup["bench_inc"]:
        command.append(f"-I{include}")
    command += define_options(setup["defines"]) + define_options(setup["bench_defines"])
    command += setup["files"] + models + setup["bench_files"]
    log = os.path.join(folder, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(c) for c in command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    print(f"build: exit {result.returncode} in {time.time() - start:.0f} s, log {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        with open(log) as handle:
            lines = handle.readlines()
        sys.stdout.writelines([line for line in lines if "%Error" in line][:20])
    return result.returncode == 0


def verdict(output):
    """True when the bench's own last line is BENCH PASS and nothing failed."""
    # Verilator reports $finish and its statistics after the bench's last line
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    own = [line.strip() for line in body.splitlines()
           if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in output or re.search(r"%(Error|Fatal)|\$readmem file not found", output):
        return False
    return own[-1:] == ["BENCH PASS"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator"))


def run_one(binary, plusargs, period, folder, timeout, extra=()):
    name = run_name(plusargs)
    command = [binary, "+verilator+seed+1", *extra] + plusargs.split() + [f"+period_ns={period}"]
    log = os.path.join(folder, "runs", name.replace("=", "_").replace(",", "_") + ".log")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(c) for c in command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    passed = code == 0 and verdict(output)
    figures = [line for line in lines if line.startswith("FIGURE")]
    return name, passed, seconds, log, lines, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "bench"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--only", action="append", help="run only entries whose name contains this")
    parser.add_argument("--design", action="append", help="design files in place of the listed RTL")
    parser.add_argument("--extra", default="", help="runtime options put before every run's plusargs, "
                        "such as +verilator+rand+reset+2 for a random start")
    args = parser.parse_args()

    setup = design_setup()
    if args.design:
        setup["files"] = args.design
    folder = args.build_dir
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    binary = os.path.join(folder, "obj", "fse_bench")
    if not args.no_build and not build(setup, folder, args.jobs, not args.design):
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    total = 0.0
    for plusargs in setup["plusargs"]:
        if args.only and not any(word in run_name(plusargs) for word in args.only):
            continue
        name, ok, seconds, log, lines, figures = run_one(binary, plusargs, setup["period"], folder, args.timeout,
                                                          args.extra.split())
        total += seconds
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.1f} s)")
        for line in figures:
            print(f"    {line}")
        if ok:
            passed += 1
        else:
            failed += 1
            errors = [line for line in lines if "ERROR" in line or "%Error" in line or "timed out" in line]
            for line in (errors or lines[-5:])[:8]:
                print(f"    {line}")
            print(f"    log {os.path.relpath(log, ROOT)}")
    print(f"runs took {total:.1f} s together")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
