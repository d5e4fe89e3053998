#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure
import scan_shift


def statement_span(text, instance):
    for written in ("\\" + instance + " ", instance + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    sys.exit(f"instance {instance} not found in the netlist text")


def tie_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    print(f"{instance} pin {pin} tied to {value}")
    return text[:start] + statement + text[end:]


def read_text(path):
    with open(path) as source:
        return source.read()


def write_text(path, text):
    with open(path, "w") as copy:
        copy.write(text)


def substitute(text, pattern, replacement, what, expected=1, count=0):
    text, found = re.subn(pattern, replacement, text, count=count)
    if found == 0 or (expected is not None and found != expected):
        sys.exit(f"{what}: {found} matches")
    return text


# NETLIST FAULTS
def middle_flop(design, chain):
    flops, _, fault = scan_shift.trace(design, chain)
    if fault is not None or not flops:
        sys.exit(f"chain {chain} does not trace in the original: {fault}")
    return flops[len(flops) // 2]


def output_flop(design, port):
    net = design.net(port)
    for _ in range(16):
        instance, pin = design.drivers.get(net, (None, None))
        if instance is None or instance == "PORT":
            break
        output, _ = structure.through(design, instance)
        if output is None:
            return instance
        net = design.pin_net(instance, "A")
    sys.exit(f"no flop drives {port}")


def break_netlist(arguments):
    design = structure.Netlist(arguments.netlist)
    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "scan-enable":
        text = tie_pin(text, middle_flop(design, arguments.chain), "SCE", "1'b0")
    elif arguments.fault == "scan-cut":
        text = tie_pin(text, middle_flop(design, arguments.chain), "SCD", "1'b0")
    elif arguments.fault == "reset":
        flop = output_flop(design, arguments.output)
        pins = design.instances[flop][1]
        pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
        if pin is None:
            sys.exit(f"{flop}, which drives {arguments.output}, has no reset pin")
        text = tie_pin(text, flop, pin, "1'b1")
    with open(arguments.out, "w") as copy:
        copy.write(text)


# LAYOUT FAULTS
def northern_rows(lines, limit):
    return {number for number, line in enumerate(lines) if line.startswith("ROW ") and int(line.split()[4]) > limit}


def break_layout(arguments):
    lines = read_text(arguments.def_file).split("\n")
    rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    if not rows:
        sys.exit("the DEF has no rows")
    dropped = northern_rows(lines, (min(rows) + max(rows)) / 2)
    print(f"{len(dropped)} of {len(rows)} rows, those of the northern half, dropped")
    write_text(arguments.out, "\n".join(line for number, line in enumerate(lines) if number not in dropped))


def north_rows(arguments):
    lines = read_text(arguments.def_file).split("\n")
    rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    if not rows:
        sys.exit("the DEF has no rows")
    dropped = northern_rows(lines, max(rows) - arguments.share * (max(rows) - min(rows)))
    print(f"{len(dropped)} of {len(rows)} rows, those of the northmost {arguments.share:.0%}, dropped")
    write_text(arguments.out, "\n".join(line for number, line in enumerate(lines) if number not in dropped))


def macro_pattern(macro):
    return r"[./]".join(re.escape(part) for part in f"{macro}.u_macro".split("."))


def turned_macro(arguments):
    pattern = rf"(- {macro_pattern(arguments.macro)} \S+ \+ \w+ \( -?\d+ -?\d+ \)) {arguments.turn_from} "
    text = substitute(read_text(arguments.def_file), pattern, rf"\1 {arguments.turn_to} ",
                      f"{arguments.macro} in orientation {arguments.turn_from}")
    print(f"{arguments.macro} turned from {arguments.turn_from} to {arguments.turn_to}")
    write_text(arguments.out, text)


def moved_pin(arguments):
    pattern = rf"(- {re.escape(arguments.pin)} \+ NET [^;]*?\+ PLACED \( )(\d+)"
    text = substitute(read_text(arguments.def_file), pattern,
                      lambda match: match.group(1) + str(int(match.group(2)) + arguments.east),
                      f"placed pin {arguments.pin}")
    print(f"pin {arguments.pin} moved {arguments.east} DEF units east")
    write_text(arguments.out, text)


def moved_macro(arguments):
    pattern = rf"(- {macro_pattern(arguments.macro)} \S+ \+ \w+ \( )(-?\d+)"
    text = substitute(read_text(arguments.def_file), pattern,
                      lambda match: match.group(1) + str(int(match.group(2)) + arguments.east),
                      f"placed macro {arguments.macro}")
    print(f"{arguments.macro} moved {arguments.east} DEF units east")
    write_text(arguments.out, text)


def shifted_strap(arguments):
    pattern = rf"(\n\s+(?:\+ ROUTED|NEW) {arguments.layer} \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)"
    text = substitute(read_text(arguments.def_file), pattern,
                      lambda match: match.group(1) + str(int(match.group(2)) + arguments.east) + match.group(3)
                      + str(int(match.group(4)) + arguments.east),
                      f"{arguments.layer} strap", count=1)
    print(f"first {arguments.layer} strap moved {arguments.east} DEF units east")
    write_text(arguments.out, text)


def moved_wire(arguments):
    pattern = rf"(\n    - {re.escape(arguments.net)} [^;]*?\+ ROUTED \w+ \( )(\d+)"
    text = substitute(read_text(arguments.def_file), pattern,
                      lambda match: match.group(1) + str(int(match.group(2)) + arguments.east),
                      f"routed net {arguments.net}", count=1)
    print(f"first point of {arguments.net} moved {arguments.east} DEF units east")
    write_text(arguments.out, text)


def held_layer(arguments):
    text = read_text(arguments.def_file)
    pattern = rf"\n    - ({re.escape(arguments.prefix)}\w+) [^;]*?\n      (?:\+ ROUTED|NEW) (met[123]) \( (\d+) (\d+) \)"
    match = re.search(pattern, text)
    if match is None:
        sys.exit(f"no net {arguments.prefix}* with a segment on met1 to met3")
    start = match.start(2)
    text = text[:start] + arguments.layer + text[start + len(match.group(2)) :]
    print(match.group(1))
    write_text(arguments.out, text)


# SPARE CELL FAULTS
def port_net(net):
    return rf"(- {re.escape(net)} \( PIN {re.escape(net)} \))"


def spare_output(arguments):
    text = substitute(read_text(arguments.def_file), port_net(arguments.net),
                      rf"\1 ( {arguments.spare} {arguments.pin} )", f"port net {arguments.net}")
    print(f"{arguments.spare} {arguments.pin} added to net {arguments.net}")
    write_text(arguments.out, text)


def missing_spare(arguments):
    spare = re.escape(arguments.spare)
    text = substitute(read_text(arguments.def_file), rf"\n *- {spare} [^;]*;", "", f"component {arguments.spare}")
    text = substitute(text, rf" \( {spare} \w+ \)", "", f"pins of {arguments.spare}", expected=None)
    print(f"{arguments.spare} and its pins removed")
    write_text(arguments.out, text)


def moved_spare_input(arguments):
    connection = rf" \( {re.escape(arguments.spare)} {re.escape(arguments.pin)} \)"
    text = substitute(read_text(arguments.def_file), connection, "", f"pin {arguments.spare} {arguments.pin}")
    text = substitute(text, port_net(arguments.net), rf"\1 ( {arguments.spare} {arguments.pin} )",
                      f"port net {arguments.net}")
    print(f"{arguments.spare} {arguments.pin} moved to net {arguments.net}")
    write_text(arguments.out, text)


def taken_lines(path):
    with open(path) as source:
        return [line for line in source if line.startswith("taken ")]


# The first pin of the first taken spare must be an input. Its connection goes back onto the first
# tie net of the spare's region, as if the change had never wired it.
def tied_taken_spare(arguments):
    words = taken_lines(arguments.taken)[0].split()
    spare, pin = words[1], words[3].split("=")[0]
    region = spare.split("_")[1]
    if pin in ("X", "Y", "Q"):
        sys.exit(f"the first listed pin of {spare} is its output {pin}")
    text = substitute(read_text(arguments.def_file), rf" \( {re.escape(spare)} {re.escape(pin)} \)", "",
                      f"pin {spare} {pin}")
    text = substitute(text, rf"(\n *- spare_{re.escape(region)}_low_\d+ )", rf"\1( {spare} {pin} ) ",
                      f"tie net of region {region}", count=1)
    print(f"{spare} {pin} tied low")
    write_text(arguments.out, text)


# The list gains a free spare of the same master as the first taken one.
def free_spare_taken(arguments):
    taken = taken_lines(arguments.taken)
    words = taken[0].split()
    names = {line.split()[1] for line in taken}
    with open(arguments.plan) as plan:
        free = [line.split()[1] for line in plan
                if line.startswith("spare ") and line.split()[2] == words[2] and line.split()[1] not in names]
    if not free:
        sys.exit(f"no free spare of {words[2]} in the plan")
    with open(arguments.out, "w") as copy:
        copy.writelines(taken + [" ".join(["taken", free[0]] + words[2:]) + "\n"])
    print(f"{free[0]} listed as taken")


# POWER REPORT FAULTS
def cut_row(arguments):
    with open(arguments.table) as source:
        rows = source.readlines()
    rows[arguments.line - 1] = rows[arguments.line - 1].rsplit("\t", 1)[0] + "\n"
    with open(arguments.out, "w") as copy:
        copy.writelines(rows)
    print(f"line {arguments.line} lost its last field")


def power_figures(report):
    return report["figures"], report["checks"]["power"]["figures"]


def no_macro_power(arguments):
    with open(arguments.report) as source:
        report = json.load(source)
    for figures in power_figures(report):
        figures.pop("macro_power_mw")
    with open(arguments.out, "w") as copy:
        json.dump(report, copy)
    print("macro_power_mw removed")


def high_power_total(arguments):
    with open(arguments.report) as source:
        report = json.load(source)
    summary, check = power_figures(report)
    summary["power_mw"] *= arguments.factor
    check["power_mw"]["value"] = summary["power_mw"]
    with open(arguments.out, "w") as copy:
        json.dump(report, copy)
    print(f"power_mw raised to {summary['power_mw']:.3f} mW")


# GATING TABLE FAULTS
# The enable net of the table's first group loses the activity lines of its driver and its loads.
def no_enable_activity(arguments):
    with open(arguments.groups) as source:
        rows = [line.split() for line in source]
    heading = next((number for number, words in enumerate(rows) if words[:2] == ["#", "unit"]), None)
    if heading is None or heading + 1 >= len(rows) or not rows[heading + 1]:
        sys.exit(f"{arguments.groups} holds no group table")
    net = rows[heading + 1][-1].lstrip("!")
    design = structure.Netlist(arguments.netlist)
    pins = design.loads.get(net, []) + [design.drivers.get(net, (None, None))]
    names = {pin if instance == "PORT" else f"{instance}.{pin}" for instance, pin in pins if instance is not None}
    lines = read_text(arguments.activity).splitlines(keepends=True)
    kept = []
    for line in lines:
        match = re.match(r'set "::so::activity\((.+)\)"', line)
        if match is None or re.sub(r"\\(.)", r"\1", match.group(1)) not in names:
            kept.append(line)
    if len(kept) == len(lines):
        sys.exit(f"no activity line names a pin of net {net}")
    write_text(arguments.out, "".join(kept))
    print(f"{len(lines) - len(kept)} activity lines of the enable net {net} dropped")


def missing_flop_row(arguments):
    with open(arguments.table) as source:
        rows = source.readlines()
    flop = next((number for number, row in enumerate(rows) if re.search(r"\t\S+__se?df[xrs]tp_\d+\t", row)), None)
    if flop is None:
        sys.exit(f"{arguments.table} has no scan flop row")
    with open(arguments.out, "w") as copy:
        copy.writelines(rows[:flop] + rows[flop + 1:])
    print(f"row of flop {rows[flop].split()[0]} cut")


# TIMING VIEW FAULTS
# The first timing group of the pin without an sdf_cond, the plain arc, gets every delay of its
# cell_rise and cell_fall tables shortened.
def fast_model(arguments):
    text = read_text(arguments.lib)
    start = text.index(f'pin("{arguments.pin}")')
    end = text.index("pin(", start + 1)
    groups = text[start:end].split("timing() {")
    plain = [number for number in range(1, len(groups)) if "sdf_cond" not in groups[number]][0]

    def shortened(match):
        values = re.sub(r"-?[0-9.]+", lambda number: "%.5f" % (float(number.group()) - arguments.earlier), match.group(3))
        return match.group(1) + values

    groups[plain] = re.sub(r"(cell_(rise|fall)\(\w+\) \{\s*values\()([^;]*)", shortened, groups[plain])
    write_text(arguments.out, text[:start] + "timing() {".join(groups) + text[end:])
    print(f"delays to {arguments.pin} {arguments.earlier} ns shorter")


def early_input(arguments):
    pattern = (rf"(set_input_delay -clock {re.escape(arguments.clock)} -max )([0-9.]+)"
               rf"( \[get_ports \{{{re.escape(arguments.port)})")
    text = substitute(read_text(arguments.sdc), pattern,
                      lambda match: match.group(1) + "%.4f" % (float(match.group(2)) - arguments.earlier) + match.group(3),
                      f"maximum input delay of {arguments.port}")
    print(f"input delay of {arguments.port} {arguments.earlier} ns shorter")
    write_text(arguments.out, text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    # NETLIST AND ROWS
    netlist = commands.add_parser("netlist")
    netlist.add_argument("fault", choices=["scan-enable", "scan-cut", "reset"])
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--chain", type=int, default=4)
    netlist.add_argument("--output", default="reg_ack")
    netlist.set_defaults(action=break_netlist)
    layout = commands.add_parser("rows")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.set_defaults(action=break_layout)

    # DEF
    subcommand = commands.add_parser("north-rows")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--share", type=float, required=True)
    subcommand.set_defaults(action=north_rows)
    subcommand = commands.add_parser("turned-macro")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--macro", required=True)
    subcommand.add_argument("--from", dest="turn_from", required=True)
    subcommand.add_argument("--to", dest="turn_to", required=True)
    subcommand.set_defaults(action=turned_macro)
    subcommand = commands.add_parser("moved-macro")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--macro", required=True)
    subcommand.add_argument("--east", type=int, default=460, help="DEF units, a site by default")
    subcommand.set_defaults(action=moved_macro)
    subcommand = commands.add_parser("shifted-strap")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--layer", required=True)
    subcommand.add_argument("--east", type=int, default=460, help="DEF units, a site by default")
    subcommand.set_defaults(action=shifted_strap)
    subcommand = commands.add_parser("moved-pin")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--pin", required=True)
    subcommand.add_argument("--east", type=int, required=True)
    subcommand.set_defaults(action=moved_pin)
    subcommand = commands.add_parser("moved-wire")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--net", required=True)
    subcommand.add_argument("--east", type=int, required=True)
    subcommand.set_defaults(action=moved_wire)
    subcommand = commands.add_parser("held-layer")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--prefix", required=True)
    subcommand.add_argument("--layer", required=True)
    subcommand.set_defaults(action=held_layer)

    # SPARE CELLS
    for name, action in (("spare-output", spare_output), ("moved-spare-input", moved_spare_input)):
        subcommand = commands.add_parser(name)
        subcommand.add_argument("--def", dest="def_file", required=True)
        subcommand.add_argument("--spare", required=True)
        subcommand.add_argument("--pin", required=True)
        subcommand.add_argument("--net", required=True)
        subcommand.set_defaults(action=action)
    subcommand = commands.add_parser("missing-spare")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--spare", required=True)
    subcommand.set_defaults(action=missing_spare)
    subcommand = commands.add_parser("tied-taken-spare")
    subcommand.add_argument("--def", dest="def_file", required=True)
    subcommand.add_argument("--taken", required=True)
    subcommand.set_defaults(action=tied_taken_spare)
    subcommand = commands.add_parser("free-spare-taken")
    subcommand.add_argument("--plan", required=True)
    subcommand.add_argument("--taken", required=True)
    subcommand.set_defaults(action=free_spare_taken)

    # POWER REPORT
    subcommand = commands.add_parser("cut-row")
    subcommand.add_argument("--table", required=True)
    subcommand.add_argument("--line", type=int, required=True)
    subcommand.set_defaults(action=cut_row)
    subcommand = commands.add_parser("no-macro-power")
    subcommand.add_argument("--report", required=True)
    subcommand.set_defaults(action=no_macro_power)
    subcommand = commands.add_parser("high-power-total")
    subcommand.add_argument("--report", required=True)
    subcommand.add_argument("--factor", type=float, required=True)
    subcommand.set_defaults(action=high_power_total)

    # GATING TABLE
    subcommand = commands.add_parser("no-enable-activity")
    subcommand.add_argument("--groups", required=True)
    subcommand.add_argument("--netlist", required=True)
    subcommand.add_argument("--activity", required=True)
    subcommand.set_defaults(action=no_enable_activity)
    subcommand = commands.add_parser("missing-flop-row")
    subcommand.add_argument("--table", required=True)
    subcommand.set_defaults(action=missing_flop_row)

    # TIMING VIEWS
    subcommand = commands.add_parser("fast-model")
    subcommand.add_argument("--lib", required=True)
    subcommand.add_argument("--pin", required=True)
    subcommand.add_argument("--earlier", type=float, required=True)
    subcommand.set_defaults(action=fast_model)
    subcommand = commands.add_parser("early-input")
    subcommand.add_argument("--sdc", required=True)
    subcommand.add_argument("--clock", required=True)
    subcommand.add_argument("--port", required=True)
    subcommand.add_argument("--earlier", type=float, required=True)
    subcommand.set_defaults(action=early_input)

    for command in commands.choices.values():
        command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    arguments.action(arguments)


if __name__ == "__main__":
    main()
