import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_module  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
# Blocks of random patterns. In each block every input takes its own chance of a one, from the
# weights below (n: a one from n draws ORed, -n: ANDed), so that conditions on many bits of mixed
# polarity, such as a count at one, come up in some blocks. Even values alone almost never reach
# the long carry chains of counters.
BLOCK = 2048
BLOCKS = 96
WEIGHTS = (1, 1, 2, 3, 4, 6, -2, -3, -4, -6)
PATTERNS = BLOCK * BLOCKS
MASK = (1 << PATTERNS) - 1
CONSTANT = re.compile(r"^1'b([01])$")


# LIBERTY FUNCTIONS
def read_functions(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as lib:
        for line in lib:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                functions[cell] = {}
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            if cell and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                sequential.add(cell)
            if cell and "clock_gating_integrated_cell" in text:
                sequential.add(cell)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", expression)
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def smt_function(text, scope):
    """A Liberty function as an SMT-LIB Boolean term over the names in scope."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()'*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = expression()
            take()
        else:
            term = scope[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def expression():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return expression()


# NETLIST GRAPH
class Design:
    def __init__(self, path, masters, functions, sequential):
        self.netlist = netlist_module.Netlist(path, masters)
        self.masters = masters
        self.functions = functions
        self.sequential = sequential

    def is_state(self, instance):
        master = self.netlist.master(instance)
        if master in self.sequential:
            return True
        return self.masters[master]["class"].startswith("BLOCK")

    def is_cell_logic(self, instance):
        master = self.netlist.master(instance)
        return not self.is_state(instance) and bool(self.functions.get(master))

    def ends(self):
        """Register, clock gate and macro inputs (clock pins aside) and output ports."""
        ends = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not self.is_state(name):
                continue
            directions = self.masters[master]["pins"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if directions.get(base, directions.get(pin)) == "OUTPUT":
                    continue
                if base in ("CLK", "clk0", "clk1", "GATE_N") or base.startswith("clk"):
                    continue
                ends[(key_of(name), pin)] = self.netlist.net(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                ends[("PORT", port)] = self.netlist.net(port)
        return ends

    def leaf(self, net):
        """The state output or input port that drives a net, or None for logic."""
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return ("PORT", pin)
        if self.is_state(instance):
            return (key_of(instance), pin)
        return None

    def simulate(self, seeds):
        values = {}
        order = []
        visiting = set()

        def value(net):
            if net in values:
                return values[net]
            constant = CONSTANT.match(net)
            if constant:
                return MASK if constant.group(1) == "1" else 0
            leaf = self.leaf(net)
            if leaf is not None or net not in self.netlist.drivers:
                leaf = leaf or ("FLOATING", net)
                values[net] = seeds(leaf)
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                instance, pin = self.netlist.drivers[current]
                master, pins = self.netlist.instances[instance]
                names, code = compiled(master, pin, self.functions)
                pending = []
                for name in names:
                    source = self.netlist.net(pins[name]) if name in pins else "1'b0"
                    if source in values or CONSTANT.match(source):
                        continue
                    leaf = self.leaf(source)
                    if leaf is not None or source not in self.netlist.drivers:
                        values[source] = seeds(leaf or ("FLOATING", source))
                        continue
                    pending.append(source)
                if pending:
                    if current in visiting:
                        raise SystemExit(f"combinational loop at {current}")
                    visiting.add(current)
                    stack.extend(pending)
                    continue
                scope = {}
                for name in names:
                    source = self.netlist.net(pins[name]) if name in pins else "1'b0"
                    constant = CONSTANT.match(source)
                    if constant:
                        scope[name] = MASK if constant.group(1) == "1" else 0
                    else:
                        scope[name] = values[source]
                values[current] = eval(code, {}, scope) & MASK
                visiting.discard(current)
                order.append(current)
                stack.pop()
            return values[net]

        return value

    def smt(self, nets, prefix, leaf_name, lines):
        """Defines each net that the given nets depend on, as prefix_N, and returns their terms."""
        names = {}

        def term(net):
            constant = CONSTANT.match(net)
            if constant:
                return "true" if constant.group(1) == "1" else "false"
            leaf = self.leaf(net)
            if leaf is not None or net not in self.netlist.drivers:
                return leaf_name(leaf or ("FLOATING", net))
            return names[net]

        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if CONSTANT.match(net) or self.leaf(net) is not None or net not in self.netlist.drivers:
                continue
            if expanded:
                if net not in names:
                    names[net] = f"{prefix}{len(names)}"
                    order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            for name in compiled(master, pin, self.functions)[0]:
                stack.append((self.netlist.net(pins[name]) if name in pins else "1'b0", False))
        for net in order:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            text = self.functions[master][pin]
            scope = {}
            for name in compiled(master, pin, self.functions)[0]:
                scope[name] = term(self.netlist.net(pins[name]) if name in pins else "1'b0")
            lines.append(f"(define-fun {names[net]} () Bool {smt_function(text, scope)})")
        return {net: term(net) for net in nets}

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if CONSTANT.match(current) or self.leaf(current) is not None:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                continue
            instance = driver[0]
            if instance in seen:
                continue
            seen.add(instance)
            cells.append(instance)
            master, pins = self.netlist.instances[instance]
            directions = self.masters[master]["pins"]
            for pin, source in pins.items():
                if directions.get(pin) != "OUTPUT":
                    stack.append(self.netlist.net(source))
        return cells


COMPILED = {}


def compiled(master, pin, functions):
    key = (master, pin)
    if key not in COMPILED:
        text = functions.get(master, {}).get(pin)
        if text is None:
            raise SystemExit(f"no function for {master}/{pin}")
        COMPILED[key] = compile_function(text)
    return COMPILED[key]


def in_scope(end, scope):
    key = end[0]
    return any(key == unit or key.startswith(unit + ".") for unit in scope)


def exact_changes(old, new, old_ends, new_ends, ends, path):
    leaves = {}

    def leaf_name(leaf):
        if leaf[0] == "FLOATING":
            raise SystemExit(f"net without a driver in a cone: {leaf[1]}")
        if leaf not in leaves:
            leaves[leaf] = f"leaf{len(leaves)}"
        return leaves[leaf]

    definitions = []
    old_terms = old.smt([old_ends[end] for end in ends], "old", leaf_name, definitions)
    new_terms = new.smt([new_ends[end] for end in ends], "new", leaf_name, definitions)
    lines = ["(set-logic QF_UF)"]
    lines += [f"(declare-const {name} Bool)" for name in leaves.values()]
    lines += definitions
    for end in ends:
        lines.append("(push 1)")
        lines.append(f"(assert (xor {old_terms[old_ends[end]]} {new_terms[new_ends[end]]}))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(path, "w") as script:
        script.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-T:600", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(ends) or set(answers) - {"sat", "unsat"}:
        raise SystemExit(f"the solver gave no answer for every end: exit {result.returncode}, "
                         f"{len(answers)} answers for {len(ends)} ends, {result.stderr[:200]} {result.stdout[:200]}")
    return {end for end, answer in zip(ends, answers) if answer == "sat"}


def key_of(instance):
    """Registers keep their RTL name. The suffix after $ names the cell type that synthesis chose."""
    return instance.split("$")[0]


def tcl_name(text):
    return "{" + text + "}"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesised from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the released database")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", nargs="+", required=True, help="units that the RTL patch changes")
    arguments = parser.parse_args()

    masters = netlist_module.read_lef()
    functions, sequential = read_functions(CELL_LIB)
    old = Design(arguments.old, masters, functions, sequential)
    new = Design(arguments.new, masters, functions, sequential)
    final = netlist_module.Netlist(arguments.final, masters)

    generator = random.Random(arguments.seed)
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

    old_ends = old.ends()
    new_ends = new.ends()
    if set(old_ends) != set(new_ends):
        only_old = sorted(set(old_ends) - set(new_ends))
        only_new = sorted(set(new_ends) - set(old_ends))
        raise SystemExit(f"the netlists differ in their ends: only old {only_old[:10]}, only new {only_new[:10]}")
    old_value = old.simulate(seeds)
    new_value = new.simulate(seeds)
    floating = [leaf for leaf in seed_values if leaf[0] == "FLOATING"]
    if floating:
        raise SystemExit(f"nets without a driver in a cone: {floating[:10]}")
    differing = {end for end in old_ends if old_value(old_ends[end]) != new_value(new_ends[end])}

    # EXACT COMPARISON IN THE PATCHED UNITS
    # Random patterns miss rare conditions, such as a count at one while a credit pulse is out.
    # Every end inside the patched units is therefore decided by the SMT solver. An end outside
    # them that the patterns show changed means that the units were named too narrowly.
    outside = sorted(end for end in differing if not in_scope(end, arguments.scope))
    if outside:
        raise SystemExit(f"ends outside {arguments.scope} changed: {outside[:10]}")
    inside = sorted(end for end in old_ends if in_scope(end, arguments.scope))
    decided = exact_changes(old, new, old_ends, new_ends, inside, arguments.report + ".smt2")
    missed = differing - decided
    if missed:
        raise SystemExit(f"the solver found unchanged what the patterns show changed: {sorted(missed)[:10]}")
    changed = sorted(decided)
    if not changed:
        raise SystemExit("no end changed its function")

    # Cells of the union of the changed cones, in the new netlist
    cone = []
    seen = set()
    for end in changed:
        for cell in new.cone(new_ends[end]):
            if cell not in seen:
                seen.add(cell)
                cone.append(cell)

    # Leaves of the cone, as instance pins of the released database
    final_by_key = {}
    for name in final.instances:
        final_by_key.setdefault(key_of(name), []).append(name)

    def final_instance(key):
        names = final_by_key.get(key, [])
        if len(names) != 1:
            raise SystemExit(f"{key}: {len(names)} instances of that name in the released database")
        return names[0]

    nets = {}
    lines = []
    lines.append("# Generated by scripts/eco_patch.py from the released and the patched netlists; do not edit.")
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("set eco_new_cells {}")
    lines.append("set eco_new_nets {}")
    lines.append("set eco_old_nets {}")
    lines.append("")
    lines.append("proc eco_leaf_net {instance pin} {")
    lines.append("  set inst [$::eco_block findInst $instance]")
    lines.append("  if {$inst eq \"NULL\"} { error \"ECO: no instance $instance\" }")
    lines.append("  set net [[$inst findITerm $pin] getNet]")
    lines.append("  if {$net eq \"NULL\"} { error \"ECO: $instance/$pin drives no net\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("")
    lines.append("proc eco_port_net {port} {")
    lines.append("  set bterm [$::eco_block findBTerm $port]")
    lines.append("  if {$bterm eq \"NULL\"} { error \"ECO: no port $port\" }")
    lines.append("  return [$bterm getNet]")
    lines.append("}")
    lines.append("")

    def net_reference(net):
        if net in nets:
            return nets[net]
        leaf = new.leaf(net)
        variable = f"eco_net_{len(nets)}"
        if leaf is None:
            lines.append(f"set {variable} [odb::dbNet_create $eco_block {tcl_name(arguments.prefix + '_net_' + str(len(nets)))}]")
            lines.append(f"lappend eco_new_nets ${variable}")
        elif leaf[0] == "PORT":
            lines.append(f"set {variable} [eco_port_net {tcl_name(leaf[1])}]")
        else:
            lines.append(f"set {variable} [eco_leaf_net {tcl_name(final_instance(leaf[0]))} {leaf[1]}]")
        nets[net] = "$" + variable
        return nets[net]

    lines.append("# CONE CELLS")
    for index, cell in enumerate(cone):
        master, pins = new.netlist.instances[cell]
        name = f"{arguments.prefix}_{index}"
        lines.append(f"set eco_inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {name}]")
        lines.append("lappend eco_new_cells $eco_inst")
        for pin, net in sorted(pins.items()):
            net = new.netlist.net(net)
            if CONSTANT.match(net):
                raise SystemExit(f"{cell}/{pin} is tied to a constant; the patch has no tie cells")
            lines.append(f"[$eco_inst findITerm {pin}] connect {net_reference(net)}")
    lines.append("")

    lines.append("# CHANGED ENDS")
    for end in changed:
        key, pin = end
        source = net_reference(new_ends[end])
        if key == "PORT":
            lines.append(f"set eco_bterm [$eco_block findBTerm {tcl_name(pin)}]")
            lines.append(f"lappend eco_old_nets [list [$eco_bterm getNet] {tcl_name(pin)}]")
            lines.append("$eco_bterm disconnect")
            lines.append(f"$eco_bterm connect {source}")
        else:
            instance = final_instance(key)
            lines.append(f"set eco_iterm [[$eco_block findInst {tcl_name(instance)}] findITerm {pin}]")
            lines.append(f"lappend eco_old_nets [list [$eco_iterm getNet] {tcl_name(key + '/' + pin)}]")
            lines.append("$eco_iterm disconnect")
            lines.append(f"$eco_iterm connect {source}")
    lines.append("")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"patterns {PATTERNS} seed {arguments.seed}\n")
        report.write(f"ends compared {len(old_ends)}, {len(inside)} of them in {' '.join(arguments.scope)} by the solver\n")
        report.write(f"ends changed {len(changed)}\n")
        for key, pin in changed:
            report.write(f"  changed {key}/{pin}\n")
        report.write(f"cone cells {len(cone)}\n")
        counts = {}
        for cell in cone:
            master = new.netlist.master(cell)
            counts[master] = counts.get(master, 0) + 1
        for master in sorted(counts):
            report.write(f"  {master} {counts[master]}\n")
        leaves = sorted({new.leaf(net) for net in nets if new.leaf(net) is not None})
        report.write(f"cone leaves {len(leaves)}\n")
    with open(arguments.report) as report:
        print(report.read(), end="")


if __name__ == "__main__":
    main()
