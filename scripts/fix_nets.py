#!/usr/bin/env python3
"""Nets of the APB register block found by their logic function in a layout netlist."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Cones wider than this are not evaluated: every net that the fix needs has at most 16 sources.
SUPPORT_LIMIT = 18


def need_file(path):
    if not Path(path).is_file():
        sys.exit(f"fix_nets: missing input {path}")


# Liberty
def read_liberty(paths):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function or None}, 'sequential': bool}."""
    cells = {}
    for path in paths:
        need_file(path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\}\s*$)", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    if not cells:
        sys.exit("fix_nets: no cells in the Liberty files")
    return cells


def compile_function(text, pins):
    """A Liberty sum of products as a Python expression over pin truth tables."""
    expression = text
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\sv\[\]'\w~&|^()]", expression):
        raise ValueError(f"unparsed function {text}")
    return compile(expression, text, "eval")


# Netlist
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports by direction, instances as (cell, {pin: net}), and assigns as {target: source}."""
    need_file(path)
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"fix_nets: no module in {path}")
    body = module.group(1)
    ports = {"input": set(), "output": set()}
    instances = {}
    assigns = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in declaration.group(5).split(","):
                name = unescape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[declaration.group(1)].add(f"{name}[{bit}]")
                else:
                    ports[declaration.group(1)].add(name)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            target, source = statement[len("assign"):].split("=")
            assigns[unescape(target)] = unescape(source)
        else:
            cell = words[0]
            rest = words[1]
            if rest.startswith("\\"):
                name, rest = rest[1:].split(" ", 1)
            else:
                name, rest = rest.split(None, 1)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", rest):
                if pin.group(2).strip():
                    pins[pin.group(1)] = unescape(pin.group(2))
            instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"fix_nets: no instances in {path}")
    return ports, instances, assigns


class Netlist:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.assigns = assigns
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            view = cells.get(cell)
            for pin, net in pins.items():
                if view and pin in view["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.support_memo = {}
        self.depth_memo = {}

    def is_source(self, net):
        """Ports, register and macro outputs, and undriven nets start a cone."""
        if net in self.assigns:
            return False
        if net not in self.driver:
            return True
        cell = self.cells.get(self.instances[self.driver[net][0]][0])
        if cell is None or cell["sequential"]:
            return True
        return cell["outputs"][self.driver[net][1]] is None

    def constant(self, net):
        if net in self.driver:
            cell = self.cells.get(self.instances[self.driver[net][0]][0])
            if cell and not cell["sequential"] and not self.inputs_of(net):
                function = cell["outputs"][self.driver[net][1]]
                if function in ("0", "1"):
                    return int(function)
        return None

    def depth(self, net):
        """Cells on the longest path from a source to the net."""
        if self.is_source(net) or self.constant(net) is not None:
            return 0
        if net not in self.depth_memo:
            self.depth_memo[net] = 1 + max([self.depth(source) for source in self.inputs_of(net)] or [0])
        return self.depth_memo[net]

    def inputs_of(self, net):
        if net in self.assigns:
            return [self.assigns[net]]
        name, _ = self.driver[net]
        cell, pins = self.instances[name]
        return [pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins]

    def support(self, net):
        """Sources of a net's cone, or None when wider than the limit."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.support_memo:
                continue
            if self.constant(current) is not None:
                self.support_memo[current] = frozenset()
                continue
            if self.is_source(current):
                self.support_memo[current] = frozenset([current])
                continue
            inputs = self.inputs_of(current)
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in self.support_memo)
                continue
            result = set()
            for source in inputs:
                found = self.support_memo.get(source)
                if found is None:
                    result = None
                    break
                result |= found
                if len(result) > SUPPORT_LIMIT:
                    result = None
                    break
            self.support_memo[current] = frozenset(result) if result is not None else None
        return self.support_memo[net]

    def truth_table(self, net, variables, memo):
        """Truth table of a net over the ordered variables (sources), as an integer."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value = self.constant(current)
            if value is not None:
                memo[current] = memo["__ones__"] if value else 0
                stack.pop()
                continue
            if self.is_source(current):
                raise KeyError(f"{current} is outside the variables")
            inputs = self.inputs_of(current)
            pending = [source for source in inputs if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if current in self.assigns:
                memo[current] = memo[self.assigns[current]]
                continue
            name, output = self.driver[current]
            cell, pins = self.instances[name]
            view = self.cells[cell]
            values = {pin: memo[pins[pin]] for pin in view["inputs"] if pin in pins}
            code = compile_function(view["outputs"][output], view["inputs"])
            memo[current] = eval(code, {}, {"v": values}) & memo["__ones__"]
        return memo[net]


def variable_tables(variables):
    count = len(variables)
    size = 1 << count
    ones = (1 << size) - 1
    memo = {"__ones__": ones}
    for index, variable in enumerate(variables):
        block = 1 << index
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        memo[variable] = pattern
    return memo


def apb_functions(netlist):
    """Truth tables of the functions that the fix needs, over the APB ports and the response registers."""
    paddr = [f"apb_paddr[{bit}]" for bit in range(2, 12)]
    controls = ["apb_psel", "apb_penable", "apb_pwrite", "apb_pstrb[0]", "apb_pwdata[6]"]
    sources = set()
    for port in ("apb_pready", "apb_pslverr"):
        found = netlist.support(port)
        if not found:
            sys.exit(f"fix_nets: no cone behind {port}")
        sources |= found
    variables = paddr + controls + sorted(sources)
    memo = variable_tables(variables)
    ones = memo["__ones__"]

    def invert(value):
        return ~value & ones

    def word_is(value):
        result = ones
        for index, name in enumerate(paddr):
            result &= memo[name] if (value >> index) & 1 else invert(memo[name])
        return result

    # The register map of the block: globals at words 0 to 11, rings at words 16 to 56
    mapped = 0
    for word in range(12):
        mapped |= word_is(word)
    for ring in range(1, 4):
        for offset in range(9):
            mapped |= word_is(ring * 16 + offset)

    psel, penable, pwrite, pstrb0, pwdata6 = (memo[name] for name in controls)
    pready = netlist.truth_table("apb_pready", variables, memo)
    pslverr = netlist.truth_table("apb_pslverr", variables, memo)
    write = psel & penable & pready & pwrite & mapped
    respond = psel & (invert(penable) | invert(pready))
    functions = {
        "psel": psel,
        "penable": penable,
        "pwdata6": pwdata6,
        "pstrb0": pstrb0,
        "pstrb0_n": invert(pstrb0),
        "pready": pready,
        "pslverr": pslverr,
        "write_n": invert(write),
        "write_status": write & word_is(4),
        "decode_status_n": invert(word_is(4)),
        "decode_enable_n": invert(word_is(5)),
        "read_enable": respond & invert(pwrite) & mapped,
    }
    return variables, memo, functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--out", required=True, help="net list for the fix stage (TSV)")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    ports, instances, assigns = read_netlist(args.netlist)
    netlist = Netlist(ports, instances, assigns, cells)
    # Fill, decaps and taps have no signal pins and need no view.
    unknown = sorted({cell for cell, pins in instances.values() if cell not in cells and pins})
    if unknown:
        sys.exit(f"fix_nets: cells without a Liberty view: {' '.join(unknown[:5])}")
    port_nets = ports["input"] | ports["output"]

    # Every net, and every register output, whose function over the variables is one of those wanted
    variables, memo, functions = apb_functions(netlist)
    allowed = set(variables)
    rows = []
    # Ports are left out: spares connect behind the input buffers, on nets inside the block.
    for net in sorted(set(netlist.driver) | set(assigns)):
        if net in port_nets:
            continue
        support = netlist.support(net)
        if not support or not support <= allowed:
            continue
        if netlist.is_source(net):
            value = memo.get(net)
            if value is None:
                continue
        else:
            value = netlist.truth_table(net, variables, memo)
        for name, wanted in functions.items():
            if value == wanted:
                rows.append((name, net, netlist.driver[net][0], str(netlist.depth(net))))
    for name in functions:
        if not any(row[0] == name for row in rows):
            sys.exit(f"fix_nets: no net has the function {name}")

    # The interrupt's driver: the output buffer of irq and the net on its input
    irq_driver = netlist.driver.get("irq")
    if not irq_driver:
        sys.exit("fix_nets: irq has no driver")
    irq_cell, irq_pins = instances[irq_driver[0]]
    if cells[irq_cell]["outputs"][irq_driver[1]] != "A" or "A" not in irq_pins:
        sys.exit(f"fix_nets: irq is driven by {irq_cell}, not by a buffer")
    rows.append(("irq_buffer", irq_pins["A"], irq_driver[0], "-"))

    # The read data register of bit 6 and its D net, from the register behind apb_prdata[6]
    behind = netlist.support("apb_prdata[6]")
    if not behind or len(behind) != 1:
        sys.exit("fix_nets: apb_prdata[6] does not come from one register")
    register = netlist.driver.get(next(iter(behind)))
    register_cell, register_pins = instances[register[0]]
    if not cells[register_cell]["sequential"] or "D" not in register_pins:
        sys.exit(f"fix_nets: apb_prdata[6] comes from {register[0]}, not a flop with D")
    rows.append(("read_register", register_pins["D"], register[0], "-"))

    # Registers of the interrupt: every flop in the cone of irq but the reset synchronizer
    reset_sources = netlist.support("apb_pready")
    for source in sorted(netlist.support("irq") - reset_sources):
        if source in port_nets:
            continue
        rows.append(("interrupt_register", source, netlist.driver[source][0], "-"))

    with open(args.out, "w") as handle:
        handle.write("# function\tnet\tdriver\tdepth\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    print("fix_nets: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
