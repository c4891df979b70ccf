#!/usr/bin/env python3
"""Inputs of the equivalence job: a copy of the layout netlist without the given output ports,
and the job file with the libraries filled in."""

import argparse
import os
import re
import sys


def remove_ports(source, target, ports):
    with open(source) as text:
        netlist = text.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", netlist, re.S)
    if not header:
        raise SystemExit(f"{source}: no module header")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{source}: no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    netlist = netlist[:header.start(1)] + kept + netlist[header.end(1):]
    for port in ports:
        # The nets stay, so the buffers that drove the port now drive nothing.
        netlist, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                                 rf"\1wire\2{port};", netlist, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"{source}: no output declaration of {port}")
    with open(target, "w") as out:
        out.write(netlist)


def register_names(path):
    """Flop instance names of a synthesized netlist, by base name (the part before the type suffix)."""
    with open(path) as text:
        names = re.findall(r"^\s*(?:SDF|DFF|ASYNC|DHL|DLL)\w*\s+\\?(\S+)\s*\(", text.read(), re.M)
    by_base = {}
    for name in names:
        by_base.setdefault(name.split("$", 1)[0], []).append(name)
    return set(names), by_base


def align_names(netlist, synthesis, used_path):
    """Flops of the layout take the names that synthesis gives the same RTL registers.

    A used spare flop takes the name of the register in its list's use column, and a flop whose type
    suffix differs from the synthesis's (an enable folded into D, say) takes the synthesis's suffix.
    Only instance names change."""
    names, by_base = register_names(synthesis)
    renames = {}
    with open(used_path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 4 or not fields[1].startswith(("SDF", "DFF")):
                continue
            found = [base for base in by_base if base.endswith("." + fields[3])]
            if len(found) != 1:
                raise SystemExit(f"{synthesis}: no single register for {fields[3]} of {fields[0]}")
            renames[fields[0]] = by_base[found[0]][0]
    for name in re.findall(r"^\s*(?:SDF|DFF)\w*\s+\\?(\S+)\s*\(", netlist, re.M):
        base = name.split("$", 1)[0]
        if name not in names and name not in renames and len(by_base.get(base, [])) == 1:
            renames[name] = by_base[base][0]
    for old, new in renames.items():
        escaped = re.escape("\\" + old + " ") if not re.fullmatch(r"\w+", old) else re.escape(old) + r"\b"
        netlist, count = re.subn(rf"^(\s*(?:SDF|DFF)\w*\s+){escaped}", lambda match: f"{match.group(1)}\\{new} ",
                                 netlist, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no flop {old} in the netlist")
        print(f"prepare: {old} named {new}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="the netlist copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--template", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--align-to", help="synthesized netlist whose register names the layout's flops take")
    parser.add_argument("--used-spares", help="list of used spares, naming the register of each used flop")
    args = parser.parse_args()

    remove_ports(args.netlist, args.out, args.remove_port)
    if args.align_to:
        with open(args.out) as text:
            netlist = align_names(text.read(), args.align_to, args.used_spares)
        with open(args.out, "w") as out:
            out.write(netlist)
    libraries = ", ".join(f"'{os.path.abspath(path)}'" for path in args.lib)
    with open(args.template) as text:
        job = text.read().replace("@LIBERTY@", libraries).replace("@THREADS@", args.threads)
    if "@" in job:
        raise SystemExit(f"{args.template}: a placeholder is left")
    with open(args.job, "w") as out:
        out.write(job)
    return 0


if __name__ == "__main__":
    sys.exit(main())
