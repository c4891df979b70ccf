#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's RTL and bench files, and set a grade's core period and constraints."""
import json
import sys
from pathlib import Path

folder = sys.argv[1]
description = Path(folder, "design.json")
design = json.loads(description.read_text())


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        return path
    copied = f"{folder}/{path}"
    if not Path(copied).exists():
        sys.exit(f"copy_design: {copied} is missing")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# A speed grade's core period, as the bench, power workload and netlist runs take it
if len(sys.argv) > 2:
    period = float(sys.argv[2])
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        sys.exit("copy_design: no single clk_core entry")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period

# The grade's own functional constraints
if len(sys.argv) > 3:
    if not Path(sys.argv[3]).is_file():
        sys.exit(f"copy_design: {sys.argv[3]} is missing")
    design["flow"]["sdc"] = [sys.argv[3]]
description.write_text(json.dumps(design, indent=2) + "\n")
