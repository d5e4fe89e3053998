import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_module  # noqa: E402
from eco_patch import BLOCK, BLOCKS, CELL_LIB, WEIGHTS, Design, exact_changes, in_scope, key_of, read_functions  # noqa: E402

# The spare cells of the patch's gate types
MASTERS = {
    "nor2": "sky130_fd_sc_hd__nor2_2",
    "nand2": "sky130_fd_sc_hd__nand2_2",
    "a21o": "sky130_fd_sc_hd__a21o_2",
}
READ_DATA = "u_regs.read_data_xing"
ADDRESS_PORT = "reg_addr"
ADDRESS_BITS = 8

# PLAIN READ
# The read multiplexer loads read_data_xing on a plain read, which is a request not yet
# acknowledged, outside a table access, and not a write. Each literal is (source, pin, value).
ACCESS_LITERALS = [
    (("PORT", "reg_req"), 1),
    (("PORT", "reg_write"), 0),
    (("u_regs.reg_ack", "Q"), 0),
    (("u_regs.table_request_xing", "Q"), 0),
]


class PatchError(Exception):
    pass


def random_seeds(seed):
    generator = random.Random(seed)
    seed_values = {}

    def skewed(weight):
        bits = generator.getrandbits(BLOCK)
        for _ in range(abs(weight) - 1):
            if weight > 0:
                bits |= generator.getrandbits(BLOCK)
            else:
                bits &= generator.getrandbits(BLOCK)
        return bits

    def seeds(leaf):
        if leaf not in seed_values:
            value = 0
            for _ in range(BLOCKS):
                value = (value << BLOCK) | skewed(generator.choice(WEIGHTS))
            seed_values[leaf] = value
        return seed_values[leaf]

    return seeds


def data_ends(design):
    """D pins of the registers, by register name."""
    return {end: net for end, net in design.ends().items() if end[0] != "PORT" and end[1] == "D"}


def compare(first, second, scope, path, seed):
    """Ends of the D pins that differ: by random patterns everywhere, by the solver in scope."""
    first_ends = data_ends(first)
    second_ends = data_ends(second)
    common = sorted(set(first_ends) & set(second_ends))
    seeds = random_seeds(seed)
    first_value = first.simulate(seeds)
    second_value = second.simulate(seeds)
    differing = {end for end in common if first_value(first_ends[end]) != second_value(second_ends[end])}
    outside = sorted(end for end in differing if not in_scope(end, scope))
    if outside:
        raise PatchError(f"ends outside {scope} differ: {outside[:10]}")
    inside = [end for end in common if in_scope(end, scope)]
    decided = exact_changes(first, second, first_ends, second_ends, inside, path)
    missed = differing - decided
    if missed:
        raise PatchError(f"the solver found equal what the patterns show changed: {sorted(missed)[:10]}")
    return common, inside, decided


# TERM
def literals(address):
    bits = [(("PORT", f"{ADDRESS_PORT}[{bit}]"), (address >> bit) & 1) for bit in reversed(range(ADDRESS_BITS))]
    return bits + ACCESS_LITERALS


def term_gates(factors):
    """
    A tree of nor2 and nand2 whose two last outputs ANDed give the product of the factors, as
    (gate, type, inputs, output). A factor is (net, inverted): the product needs the net's
    complement where inverted is set. Each round pairs the inverted factors in nor2 and the plain
    ones in nand2, so that every gate inverts and the tree stays balanced.
    """
    gates = []
    count = 0
    while not (len(factors) == 2 and not factors[0][1] and not factors[1][1]):
        inverted = [net for net, flag in factors if flag]
        plain = [net for net, flag in factors if not flag]
        if len(factors) <= 2 or (len(inverted) < 2 and len(plain) < 2):
            raise PatchError(f"the factors {factors} end in no pair of plain terms")
        factors = []
        for nets, kind in ((inverted, "nor2"), (plain, "nand2")):
            for index in range(0, len(nets) - 1, 2):
                output = f"revision_term_{count}"
                gates.append((f"revision_term_{count}", kind, {"A": nets[index], "B": nets[index + 1]}, output))
                factors.append((output, kind == "nand2"))
                count += 1
            if len(nets) % 2:
                factors.append((nets[-1], kind == "nor2"))
    return gates, [net for net, _ in factors]


def add_gates(netlist, gates, bits, old_data, last):
    """The patch's cells in a netlist, with each changed register's D on its a21o."""
    ends = {}
    for name, kind, inputs, output in gates:
        netlist.instances[name] = (MASTERS[kind], dict(inputs, Y=output))
        netlist.drivers[output] = (name, "Y")
    for bit in bits:
        end = (f"{READ_DATA}[{bit}]", "D")
        name = f"revision_bit_{bit}"
        output = f"revision_data_{bit}"
        netlist.instances[name] = (MASTERS["a21o"], {"A1": last[0], "A2": last[1], "B1": old_data[end], "X": output})
        netlist.drivers[output] = (name, "X")
        ends[end] = output
    return ends


# PLAN
def plan(arguments, masters, functions, sequential):
    old = Design(arguments.old, masters, functions, sequential)
    new = Design(arguments.new, masters, functions, sequential)
    final = Design(arguments.final, masters, functions, sequential)
    bits = [bit for bit in range(32) if (arguments.value >> bit) & 1]
    wanted = {(f"{READ_DATA}[{bit}]", "D") for bit in bits}

    # Changed ends between the grade's and the patched netlists
    common, inside, changed = compare(old, new, arguments.scope, arguments.report + ".changes.smt2", arguments.seed)
    if changed != wanted:
        raise PatchError(f"the RTL patch changes {sorted(changed)}, the term serves {sorted(wanted)}")

    # The term on the grade's synthesized netlist, proved against the patched one
    def synth_source(source):
        if source[0] == "PORT":
            return source[1]
        instance = [name for name in old.netlist.instances if key_of(name) == source[0]]
        if len(instance) != 1:
            raise PatchError(f"{source[0]}: {len(instance)} registers of that name in the grade's netlist")
        return old.netlist.pin_net(instance[0], source[1])

    factors = [(synth_source(source), value == 0) for source, value in literals(arguments.address)]
    gates, last = term_gates(factors)
    old_ends = data_ends(old)
    patched_ends = add_gates(old.netlist, gates, bits, old_ends, last)
    old_ends.update(patched_ends)
    new_ends = data_ends(new)
    remaining = exact_changes(old, new, old_ends, new_ends, inside, arguments.report + ".term.smt2")
    if remaining:
        raise PatchError(f"the grade's netlist with the term still differs at {sorted(remaining)}")

    # Leaves in the final database: ports after their input buffers, registers at their outputs
    final_names = {}
    for name in final.netlist.instances:
        final_names.setdefault(key_of(name), []).append(name)

    def final_instance(key):
        names = final_names.get(key, [])
        if len(names) != 1:
            raise PatchError(f"{key}: {len(names)} instances of that name in the final netlist")
        return names[0]

    def final_source(source):
        if source[0] != "PORT":
            return final.netlist.pin_net(final_instance(source[0]), source[1])
        net = final.netlist.net(source[1])
        loads = final.netlist.loads.get(net, [])
        if len(loads) == 1 and netlist_module.through(final.netlist, loads[0][0])[1] == 0 \
                and netlist_module.through(final.netlist, loads[0][0])[0]:
            return final.netlist.pin_net(loads[0][0], "X")
        return net

    final_factors = [(final_source(source), value == 0) for source, value in literals(arguments.address)]
    final_gates, final_last = term_gates(final_factors)
    final_data = {}
    for bit in bits:
        end = (f"{READ_DATA}[{bit}]", "D")
        final_data[end] = final.netlist.pin_net(final_instance(end[0]), "D")

    lines = ["# Generated by scripts/metal_patch.py from the grade's, the patched and the final netlists; do not edit."]
    lines.append("# Each gate: name, spare type, input pins and nets, output pin and net.")
    lines.append("set metal_gates {")
    for name, kind, inputs, output in final_gates:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(inputs.items()))
        lines.append(f"  {{{name} {kind} {{{pins}}} {{Y {output}}}}}")
    for bit in bits:
        end = (f"{READ_DATA}[{bit}]", "D")
        lines.append(f"  {{revision_bit_{bit} a21o {{A1 {final_last[0]} A2 {final_last[1]} B1 {{{final_data[end]}}}}} "
                     f"{{X revision_data_{bit}}}}}")
    lines.append("}")
    lines.append("# Each changed end: register, pin, new net")
    lines.append("set metal_ends {")
    for bit in bits:
        lines.append(f"  {{{{{final_instance(f'{READ_DATA}[{bit}]')}}} D revision_data_{bit}}}")
    lines.append("}")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    counts = {}
    for _, kind, _, _ in final_gates:
        counts[kind] = counts.get(kind, 0) + 1
    counts["a21o"] = len(bits)
    tapped = sorted({net for net, _ in final_factors})
    with open(arguments.report, "w") as report:
        report.write(f"address 0x{arguments.address:02X} value 0x{arguments.value:08X}\n")
        report.write(f"D ends compared {len(common)}, {len(inside)} of them in {' '.join(arguments.scope)} by the solver\n")
        for end in sorted(changed):
            report.write(f"  changed {end[0]}/{end[1]}\n")
        report.write("term on the grade's netlist: every end in scope proved equal to the patched netlist\n")
        report.write(f"gates {sum(counts.values())}: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)) + "\n")
        report.write(f"literals {len(final_factors)}, tapped nets {len(tapped)}: {' '.join(tapped)}\n")
        for end, net in sorted(final_data.items()):
            report.write(f"  old D net of {end[0]}: {net}\n")
    with open(arguments.report) as report:
        print(report.read(), end="")


# PROOF OF THE PATCHED DATABASE
def prove(arguments, masters, functions, sequential):
    patched = Design(arguments.prove, masters, functions, sequential)
    new = Design(arguments.new, masters, functions, sequential)
    common, inside, differing = compare(patched, new, arguments.scope, arguments.report + ".smt2", arguments.seed)
    with open(arguments.report, "w") as report:
        report.write(f"D ends compared {len(common)} by random patterns, {len(inside)} of them in "
                     f"{' '.join(arguments.scope)} by the solver\n")
        for end in sorted(differing):
            report.write(f"  differs {end[0]}/{end[1]} FAIL\n")
        report.write("patched database " + ("differs from the patched RTL's netlist FAIL" if differing else
                                            "equals the patched RTL's netlist at every compared end") + "\n")
    with open(arguments.report) as report:
        print(report.read(), end="")
    if differing:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", help="netlist synthesized from the grade's RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--final", help="netlist of the grade's final database")
    parser.add_argument("--prove", help="netlist of the patched database, to compare with --new")
    parser.add_argument("--address", type=lambda text: int(text, 0), default=0x2C)
    parser.add_argument("--value", type=lambda text: int(text, 0), default=0x201)
    parser.add_argument("--scope", nargs="+", default=["u_regs"])
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    masters = netlist_module.read_lef()
    functions, sequential = read_functions(CELL_LIB)
    try:
        if arguments.prove:
            prove(arguments, masters, functions, sequential)
        else:
            if not (arguments.old and arguments.final and arguments.tcl):
                parser.error("a plan needs --old, --final and --tcl")
            plan(arguments, masters, functions, sequential)
    except PatchError as error:
        raise SystemExit(f"metal patch: {error}")


if __name__ == "__main__":
    main()
