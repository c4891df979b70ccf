#!/usr/bin/env python3
"""Timing summary of a sign-off run as reStructuredText tables, from the timer's facts and reports."""

import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
PORT_GROUPS = [
    ("AXI4 (clk_half)", re.compile(r"^axi_")),
    ("pixel stream (clk_quarter)", re.compile(r"^pix_")),
    ("APB (clk_apb)", re.compile(r"^(apb_|irq$)")),
    ("div_sync (clk_core)", re.compile(r"^div_sync$")),
    ("scan data", re.compile(r"^scan_(in|out)")),
    ("asynchronous inputs", re.compile(r"^(disp_vsync|rst_core_n|rst_apb_n)$")),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def read_facts(path):
    slacks = []
    ports = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6] if len(fields) > 6 else ""))
            elif fields[0] == "port":
                ports.add(fields[1])
    if not slacks:
        raise ValueError(f"no slack lines in {path}")
    return slacks, ports


def worst_paths(path):
    """Worst path of each path group in a report_checks report: group -> (slack ps, start, end)."""
    text = open(path).read()
    worst = {}
    for block in text.split("Startpoint:")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint:\s*(\S+)", block).group(1)
        group = re.search(r"Path Group:\s*(.+)", block).group(1).strip()
        match = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            raise ValueError(f"no slack in a path of {path}")
        slack = float(match.group(1)) * 1000.0
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/signoff/fse/timing", help="sign-off's timing folder")
    args = parser.parse_args()

    summary = []
    port_rows = {}
    path_rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(args.timing, mode, corner)
                slacks, ports = read_facts(os.path.join(folder, "sta.tsv"))
                setup = [value for side, value, _, _ in slacks if side == "max"]
                hold = [value for side, value, _, _ in slacks if side == "min"]
                summary.append([mode, corner, f"{min(setup):.1f}", f"{sum(v for v in setup if v < 0):.1f}",
                                f"{min(hold):.1f}", f"{sum(v for v in hold if v < 0):.1f}", str(len(setup))])
                for side, value, end, start in slacks:
                    for point in (end, start):
                        name = point.split("/")[0] if "/" in point else point
                        if name not in ports:
                            continue
                        for group, pattern in PORT_GROUPS:
                            if pattern.match(name):
                                key = (group, mode, corner, side)
                                port_rows[key] = min(port_rows.get(key, 1e9), value)
                if corner in ("SS", "FF"):
                    for report, side in (("setup.rpt", "setup"), ("hold.rpt", "hold")):
                        if corner == "SS" and side == "hold" or corner == "FF" and side == "setup":
                            continue
                        for group, (slack, start, end) in sorted(worst_paths(os.path.join(folder, report)).items()):
                            path_rows.append([mode, corner, side, group, f"{slack:.1f}", start, end])
    except (OSError, ValueError, AttributeError) as error:
        print(f"missing input or unread report: {error}", file=sys.stderr)
        return 1

    print(table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "timed checks"], summary))
    print()
    rows = []
    for group, _ in PORT_GROUPS:
        cells = []
        for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
            setup = port_rows.get((group, mode, corner, "max"))
            hold = port_rows.get((group, mode, corner, "min"))
            cells.append(f"{setup:.1f} / {hold:.1f}" if setup is not None and hold is not None
                         else f"{setup:.1f} / none" if setup is not None else "none")
        rows.append([group] + cells)
    print(table(["ports", "func SS", "func FF", "shift SS", "shift FF"], rows))
    print()
    print(table(["mode", "corner", "check", "path group", "slack", "start", "end"], path_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
