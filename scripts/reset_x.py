#!/usr/bin/env python3
"""Four-state reset check of fse_top: no control output may be unknown once the resets have acted.

The simulator command comes from RESET_X_SIM, a template with {files} (a file list) and {top},
which the tool settings in tools/ provide.
"""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/reset_x/fse_reset_x_tb.sv"
TOP = "fse_reset_x_tb"


def design_files(path):
    with open(path) as handle:
        return json.load(handle)["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "reset_x"))
    parser.add_argument("--skip-reset", action="store_true", help="apply no reset; the check must then fail")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description that names the RTL")
    args = parser.parse_args()

    template = os.environ.get("RESET_X_SIM")
    if not template:
        print("RESET_X_SIM is not set, so the check cannot run")
        return 1
    if not os.path.exists(args.design):
        print(f"missing: {args.design}")
        return 1
    os.makedirs(args.build_dir, exist_ok=True)
    models = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "sim", "models", "*.v")))
    files = [os.path.join(ROOT, f) for f in design_files(args.design) + models + [BENCH]]
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        print(f"missing: {' '.join(missing)}")
        return 1
    file_list = os.path.join(args.build_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = shlex.split(template.format(files=file_list, top=TOP))
    if args.skip_reset:
        command.append("+skip_reset")
    log = os.path.join(args.build_dir, "sim.log")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {args.timeout} s\n", -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    for line in output.splitlines():
        if line.startswith("RESET_X"):
            print(line)
    passed = code == 0 and "RESET_X PASS" in output and "RESET_X FAIL" not in output
    print(f"reset X check {'passed' if passed else 'FAILED'} (exit {code}, log {os.path.relpath(log, ROOT)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
