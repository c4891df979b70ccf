#!/usr/bin/env python3
"""Cell counts by top-level unit and the SLVT share of a flat netlist."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_counts.py NETLIST REPORT")
    netlist, report = sys.argv[1:]
    units = collections.Counter()
    flavours = collections.Counter()
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found[1] in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = found.groups()
            if cell.startswith("fakeram"):
                flavours["macro"] += 1
            else:
                flavours[cell.rsplit("_", 1)[-1]] += 1
            units[unit_of(name)] += 1
    total = sum(units.values())
    if not total:
        sys.exit(f"no cell instances found in {netlist}")
    cells = total - flavours["macro"]
    lines = [f"{'unit':<14} {'cells':>8}"]
    lines += [f"{unit:<14} {count:>8}" for unit, count in sorted(units.items())]
    lines.append(f"{'total':<14} {total:>8}")
    lines.append(f"{'macros':<14} {flavours['macro']:>8}")
    for flavour, label in (("L", "lvt"), ("SL", "slvt"), ("R", "rvt")):
        lines.append(f"{label + '_pct':<14} {100.0 * flavours[flavour] / cells:>8.1f}")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
