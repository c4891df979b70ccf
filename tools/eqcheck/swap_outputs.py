#!/usr/bin/env python3
"""A copy of a netlist in which two output bits trade their drivers, as a fault that the
equivalence job must find."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", default="apb_prdata[0]")
    parser.add_argument("--second", default="apb_prdata[1]")
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    pins = {}
    for port in (args.first, args.second):
        found = re.findall(rf"\.\w+\({re.escape(port)}\)", netlist)
        if len(found) != 1:
            raise SystemExit(f"{args.netlist}: {port} is connected {len(found)} times, expected once")
        pins[port] = found[0]
    marker = "\0"
    netlist = netlist.replace(pins[args.first], marker)
    netlist = netlist.replace(pins[args.second], pins[args.second].replace(args.second, args.first))
    netlist = netlist.replace(marker, pins[args.first].replace(args.first, args.second))
    with open(args.out, "w") as out:
        out.write(netlist)
    print(f"drivers of {args.first} and {args.second} swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
