#!/usr/bin/env python3
"""Scan shift of the layout netlist: a random stream shifted into every chain must come out
at its scan_out exactly the chain's length later, complemented once a flop.

The simulator command comes from SCAN_SHIFT_SIM, a template with {files} (a file list) and
{top}, which the tool settings in tools/ provide.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "fse_scan_shift_tb.sv")
TOP = "fse_scan_shift_tb"
CHAINS = 16


class Failure(Exception):
    pass


def read_chains(path):
    """Chains in shift order as lists of (kind, name, clock tree), from the stitching report."""
    chains = []
    counts = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 6 and words[2] == "flops" and words[4] == "lockups":
                if int(words[1]) != len(chains):
                    raise Failure(f"{path}:{number}: chain {words[1]} out of order")
                chains.append([])
                counts.append((int(words[3]), int(words[5])))
            elif words[0] in ("flop", "lockup") and len(words) == 3 and chains:
                chains[-1].append((words[0], words[1], words[2]))
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if len(chains) != CHAINS:
        raise Failure(f"{path} holds {len(chains)} chains, expected {CHAINS}")
    for index, (chain, (flops, lockups)) in enumerate(zip(chains, counts)):
        kinds = [kind for kind, _, _ in chain]
        if kinds.count("flop") != flops or kinds.count("lockup") != lockups:
            raise Failure(f"{path}: chain {index} does not hold the {flops} flops and {lockups} lockups of its header")
    return chains


def check_structure(chains):
    """Balance, lockup latches where the tree changes, and no chain ending on a synchronizer's first stage."""
    lengths = [sum(1 for kind, _, _ in chain if kind == "flop") for chain in chains]
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")
    for index, chain in enumerate(chains):
        if chain[-1][0] != "flop" or re.search(r"_sync\.meta\b", verilog_name(chain[-1][1])):
            raise Failure(f"chain {index} ends on {chain[-1][1]}")
        for before, after in zip(chain, chain[1:]):
            if after[0] == "lockup" and (before[0] != "flop" or before[2] != after[2]):
                raise Failure(f"chain {index}: lockup {after[1]} does not follow a flop of its own tree")
            if after[0] == "flop" and before[0] == "lockup" and before[2] == after[2]:
                raise Failure(f"chain {index}: lockup {before[1]} stays in its own tree")
            if after[0] == "flop" and before[0] == "flop" and before[2] != after[2]:
                raise Failure(f"chain {index}: {before[1]} to {after[1]} changes tree without a lockup latch")
    return lengths


def verilog_name(name):
    """A database name (brackets escaped) as the netlist writes it."""
    return name.replace("\\", "")


def break_chain(netlist, copy, flops):
    """Writes a copy of the netlist in which two flops of one chain swap their SI nets."""
    with open(netlist) as text:
        lines = text.read().split("\n")
    targets = {verilog_name(name): None for name in flops}
    owner = None
    for index, line in enumerate(lines):
        found = re.match(r"\s*\S+\s+\\?(\S+)\s*\(", line)
        if found and found[1] in targets:
            owner = found[1]
        if owner:
            pin = re.search(r"\.SI\((.*?)\)", line)
            if pin:
                targets[owner] = (index, pin)
                owner = None
            elif line.rstrip().endswith(");"):
                owner = None
    missing = [name for name, place in targets.items() if place is None]
    if missing:
        raise Failure(f"no SI connection found for {', '.join(missing)} in {netlist}")
    (first_line, first_pin), (second_line, second_pin) = targets.values()
    lines[first_line] = lines[first_line].replace(first_pin[0], f".SI({second_pin[1]})")
    lines[second_line] = lines[second_line].replace(second_pin[0], f".SI({first_pin[1]})")
    with open(copy, "w") as out:
        out.write("\n".join(lines))


def check_models(netlist, models):
    """Every cell of the netlist needs a model, or it would be simulated as missing."""
    defined = set()
    for path in models:
        with open(path) as text:
            defined.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    used = set()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s+([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
            if found:
                used.add(found[1])
    missing = sorted(used - defined)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "scan-check"))
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="swap the SI nets of two flops of chain N in a copy; only that chain may then fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    template = os.environ.get("SCAN_SHIFT_SIM")
    if not template:
        raise Failure("SCAN_SHIFT_SIM is not set, so the shift cannot run")
    for path in [args.netlist, args.chains, BENCH] + args.models:
        if not os.path.exists(path):
            raise Failure(f"missing: {path}")
    os.makedirs(args.build_dir, exist_ok=True)

    chains = read_chains(args.chains)
    lengths = check_structure(chains)
    netlist = os.path.abspath(args.netlist)
    broken = None
    if args.break_chain is not None:
        flops = [name for kind, name, _ in chains[args.break_chain] if kind == "flop"]
        pair = [flops[len(flops) // 4], flops[3 * len(flops) // 4]]
        netlist = os.path.join(os.path.abspath(args.build_dir), "broken.v")
        break_chain(args.netlist, netlist, pair)
        broken = args.break_chain
        print(f"SCAN_SHIFT chain {broken}: SI of {pair[0]} and {pair[1]} swapped in {os.path.relpath(netlist, ROOT)}")
    check_models(netlist, args.models)

    length_file = os.path.join(os.path.abspath(args.build_dir), "lengths.txt")
    with open(length_file, "w") as out:
        out.write("\n".join(str(length) for length in lengths) + "\n")
    file_list = os.path.join(args.build_dir, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([os.path.abspath(path) for path in args.models] + [netlist, BENCH]) + "\n")

    command = shlex.split(template.format(files=file_list, top=TOP))
    command += [f"+chains={length_file}", f"+seed={args.seed}"]
    log = os.path.join(args.build_dir, "broken.log" if broken is not None else "shift.log")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {args.timeout} s\n", -1
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n" + output)

    verdicts = {}
    for line in output.splitlines():
        found = re.match(r"SCAN_SHIFT chain (\d+) length (\d+) bits \d+ (PASS|FAIL)", line)
        if found:
            verdicts[int(found[1])] = found[3]
            if int(found[2]) != lengths[int(found[1])]:
                raise Failure(f"chain {found[1]} was simulated with length {found[2]}")
        if line.startswith("SCAN_SHIFT"):
            print(line)
    ran = code == 0 and len(verdicts) == CHAINS
    failing = sorted(chain for chain, verdict in verdicts.items() if verdict == "FAIL")
    if broken is None:
        passed = ran and not failing and "SCAN_SHIFT PASS" in output
        print(f"scan shift {'passed' if passed else 'FAILED'} (exit {code}, log {os.path.relpath(log, ROOT)})")
    else:
        passed = ran and failing == [broken]
        print(f"broken chain {broken} {'caught' if passed else 'NOT caught as the only failure'}"
              f" (failing {failing}, exit {code}, log {os.path.relpath(log, ROOT)})")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as fault:
        print(f"scan shift FAILED: {fault}")
        sys.exit(1)
