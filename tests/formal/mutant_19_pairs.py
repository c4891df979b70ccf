# Flattened miter of mutant 19 with its register pairs, run as yosys -y in the proof folder
import sys

from pyosys import libyosys as ys

SOURCES = [
    "fse_pkg.sv",
    "fse_level_sel_square.sv",
    "fse_level_sel_coord.sv",
    "fse_level_sel_issue.sv",
    "fse_level_sel.sv",
    "fse_level_sel_mutant.sv",
    "mutant_19.sv",
]

# Registers that may differ while their stage is empty. The miter's stages_equal
# checks them under that condition, so they get no plain equality here.
CONDITIONAL = [
    "stage_x[5]",
    "u_base_u.offset", "u_base_u.sample", "u_base_u.texel", "u_base_u.frac", "u_base_u.step",
    "u_coarse_u.offset", "u_coarse_u.sample", "u_coarse_u.texel", "u_coarse_u.frac",
    "u_coarse_u.step",
]

# The miter's own register, which has an initial value
MITER_REGISTERS = ["\\started"]

DESIGN = "\\u_design."
MUTANT = "\\u_mutant."


def fail(message):
    print("mutant_19_pairs: " + message, file=sys.stderr)
    sys.exit(1)


design = ys.Design()
ys.run_pass("read_slang --ignore-assertions --top mutant_19 " + " ".join(SOURCES), design)
ys.run_pass("prep -top mutant_19", design)

# Memories become one register a word, so that each word is paired by name. Only
# optimizations that keep undefined initial values are run from here on.
ys.run_pass("memory_map", design)
ys.run_pass("opt -noff -keepdc -fast", design)

module = design.top_module()

# Register bits of each copy, by name and bit
registers = {}
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).bits():
        if bit.wire is None:
            fail("register %s has a constant output bit" % cell.name.str())
        registers[(bit.wire.name.str(), bit.offset)] = bit

pairs = {}
for (name, offset), bit in registers.items():
    if name.startswith(DESIGN):
        partner = (MUTANT + name[len(DESIGN):], offset)
    elif name.startswith(MUTANT):
        partner = (DESIGN + name[len(MUTANT):], offset)
    elif name in MITER_REGISTERS:
        continue
    else:
        fail("register %s[%d] belongs to neither copy" % (name, offset))
    if partner not in registers:
        fail("register %s[%d] has no partner in the other copy" % (name, offset))
    if name.startswith(DESIGN):
        pairs.setdefault(name[len(DESIGN):], []).append((offset, bit, registers[partner]))

if not pairs:
    fail("no register pairs found")

initstate = module.addWire(ys.IdString("\\pairs_initstate"), 1)
init_cell = module.addCell(ys.IdString("\\pairs_initstate_cell"), ys.IdString("$initstate"))
init_cell.setPort(ys.IdString("\\Y"), ys.SigSpec(initstate))
always = ys.SigSpec(ys.Const(1, 1))

# One equality a register, assumed at power-up and, outside the conditional set,
# asserted in every cycle
assumed = 0
asserted = 0
for index, name in enumerate(sorted(pairs)):
    bits = sorted(pairs[name], key=lambda entry: entry[0])
    left = ys.SigSpec()
    right = ys.SigSpec()
    for _, design_bit, mutant_bit in bits:
        left.append(ys.SigSpec(design_bit, 1))
        right.append(ys.SigSpec(mutant_bit, 1))
    equal = module.addWire(ys.IdString("\\pair_equal_%d" % index), 1)
    module.addEq(ys.IdString("\\pair_eq_%d" % index), left, right, ys.SigSpec(equal))
    module.addAssume(ys.IdString("\\pair_start_%d" % index), ys.SigSpec(equal),
                     ys.SigSpec(initstate))
    assumed += 1
    if name not in CONDITIONAL:
        cell = module.addAssert(ys.IdString("\\pair_hold_%d" % index), ys.SigSpec(equal), always)
        cell.set_string_attribute(ys.IdString("\\pair"), name)
        asserted += 1
    print("pair %d %s %d bits%s" % (index, name, len(bits),
                                    "" if name not in CONDITIONAL else " conditional"))

missing = [name for name in CONDITIONAL if name not in pairs]
if missing:
    fail("conditional registers not found: " + " ".join(missing))

# The miter's outputs are its properties (covers named covered_*, assumptions assumed_*)
checks = 0
assumptions = 0
for wire in list(module.wires_.values()):
    if not wire.port_output:
        continue
    name = wire.name.str()[1:]
    for offset in range(wire.width):
        bit = ys.SigSpec(wire, offset, 1)
        if name.startswith("assumed_"):
            module.addAssume(ys.IdString("\\%s_%d" % (name, offset)), bit, always)
            assumptions += 1
        elif name.startswith("covered_"):
            module.addCover(ys.IdString("\\%s_%d" % (name, offset)), bit, always)
        else:
            module.addAssert(ys.IdString("\\check_%s_%d" % (name, offset)), bit, always)
            checks += 1

if checks == 0 or assumptions == 0:
    fail("the miter has no check or no assumption outputs")

print("mutant_19_pairs: %d register pairs assumed equal at power-up, %d asserted in every cycle, "
      "%d output checks, %d output assumptions" % (assumed, asserted, checks, assumptions))
ys.run_pass("check -assert", design)
ys.run_pass("write_rtlil mutant_19.il", design)
