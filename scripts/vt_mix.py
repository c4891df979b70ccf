#!/usr/bin/env python3
"""SLVT share of the logic cells in a DEF or Verilog netlist, against the specification's 28%."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_LIMIT_PCT = 28.0
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_PATTERN = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} read")
    return masters


def verilog_masters(text):
    body = re.search(r"^\s*module\s+\w+.*?^\s*endmodule", text, re.M | re.S)
    if not body:
        raise ValueError("no module")
    masters = re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", body.group(0), re.M)
    return [m for m in masters if m not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final DEF or Verilog netlist")
    parser.add_argument("--report", help="file for the counts by cell flavour")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"missing input: {args.netlist}")
        print("VT MIX FAIL")
        return 1
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = set(json.load(handle)["macros"])
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        masters = def_masters(text) if args.netlist.endswith(".def") else verilog_masters(text)
    except ValueError as error:
        print(f"unreadable netlist {args.netlist}: {error}")
        print("VT MIX FAIL")
        return 1

    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    skipped = {"physical": 0, "macro": 0}
    unknown = {}
    for master in masters:
        if master.startswith(PHYSICAL_PREFIXES):
            skipped["physical"] += 1
        elif master in macros:
            skipped["macro"] += 1
        elif CELL_PATTERN.search(master):
            counts[VT_NAMES[CELL_PATTERN.search(master).group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    logic = sum(counts.values())
    print(f"vt netlist {os.path.relpath(args.netlist, ROOT)}")
    print(f"vt cells {logic}, taps and fill {skipped['physical']}, macros {skipped['macro']}")
    failed = []
    if unknown:
        print("vt unknown masters: " + ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items())))
        failed.append("unknown masters")
    if not logic:
        failed.append("no logic cells")
        slvt_pct = 0.0
    else:
        for name in ("LVT", "SLVT", "RVT"):
            print(f"vt {name.lower()}_cells {counts[name]} ({100.0 * counts[name] / logic:.1f}%)")
        slvt_pct = 100.0 * counts["SLVT"] / logic
        over = slvt_pct > SLVT_LIMIT_PCT
        print(f"figure slvt_pct {slvt_pct:.2f} limit {SLVT_LIMIT_PCT:.0f} {'FAIL' if over else 'pass'}")
        if over:
            failed.append("SLVT share over the limit")

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            json.dump({"netlist": args.netlist, "cells": logic, "counts": counts, "skipped": skipped,
                       "unknown": unknown, "slvt_pct": round(slvt_pct, 3), "limit_pct": SLVT_LIMIT_PCT}, handle, indent=1)
    print(f"VT MIX {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
