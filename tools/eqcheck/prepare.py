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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="the netlist copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--template", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    remove_ports(args.netlist, args.out, args.remove_port)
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
