"""Write a mode's SDC for the hand-off with plain port delays at one corner.

The project's SDC times each port budget from a register's clock arrival through the sign-off
helper. The hand-off copy for the netlist moves each budget to that register's arrival at the
corner, late or early as the sign-off takes it, and gives each output the reconvergence credit
and the uncertainty that the sign-off gives its paths, so that it stands alone at the chip's side
with propagated clocks. The copy for the timing models keeps the plain budgets and leaves out every line that names
the block's inner cells, since the model has none.
"""
import argparse
import math
import os
import re
import sys


def read_arrivals(path):
    """The reference register of each clock, and each output's credits and worst paths' uncertainty."""
    clocks = {}
    credits = {}
    uncertainties = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock" and len(fields) == 10 and fields[2::2] == ["mean", "reference", "late", "early"]:
                clocks[fields[1]] = {"mean": float(fields[3]), "reference": fields[5], "late": float(fields[7]),
                                     "early": float(fields[9])}
            elif fields[0] == "credit" and len(fields) % 2 == 0:
                credits[fields[1]] = {name: float(value) for name, value in zip(fields[2::2], fields[3::2])}
            elif fields[0] == "uncertainty" and len(fields) == 6 and fields[2::2] == ["setup", "hold"]:
                uncertainties[fields[1]] = {check: None if value == "-" else float(value)
                                            for check, value in zip(fields[2::2], fields[3::2])}
            else:
                sys.exit(f"{path}: unreadable line '{line.strip()}'")
    if not clocks or not credits:
        sys.exit(f"no reference registers or no output credits in {path}")
    for port, values in credits.items():
        if set(values) != set(clocks):
            sys.exit(f"{path}: {port} has credits for {sorted(values)}, not for every clock")
    if set(uncertainties) != set(credits):
        sys.exit(f"{path}: the outputs with an uncertainty are not those with credits")
    return clocks, credits, uncertainties


def clock_uncertainties(inputs):
    """The clocks' own setup and hold uncertainty; lines on single pins do not reach the ports."""
    found = {}
    for statement in inputs:
        match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[(?:all_clocks|get_clocks (\w+))\]",
                             statement.strip())
        if match:
            check, value, clock = match.groups()
            found.setdefault(check, {})[clock or "*"] = float(value)
    return found


def port_names(target, known):
    """The ports of known that a get_ports list names; a pattern that matches none stops the script."""
    match = re.fullmatch(r"\[get_ports (?:\{(.*)\}|(\S+))\]", target.strip())
    if not match:
        sys.exit(f"a port list that this script does not read: {target}")
    names = []
    for pattern in (match.group(1) or match.group(2)).split():
        expression = re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern))
        found = sorted((name for name in known if expression.fullmatch(name)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not found:
            sys.exit(f"{pattern} matches no output of the arrivals")
        names += [name for name in found if name not in names]
    return names


def statements(text):
    """Joins lines whose brackets or braces are still open."""
    pending = ""
    for line in text.splitlines():
        pending = f"{pending} {line.strip()}" if pending else line
        if pending.count("[") == pending.count("]") and pending.count("{") == pending.count("}"):
            yield pending
            pending = ""
    if pending:
        sys.exit("unbalanced brackets at the end of the SDC")


# Lines that need the block's own cells, pins or nets, which a timing model does not have
INNER = re.compile(r"\b(get_cells|get_pins|get_nets|get_lib_cells|get_fanout|all_registers|current_design)\b")
SOURCED = re.compile(r"source \[file join \[file dirname \[info script\]\] (\S+)\]")


def boundary(text):
    """Keeps the statements of an SDC that act at the block's boundary, each with its comments.

    A statement goes when it queries the block's inner objects, uses a variable set from them, or
    sets such a variable, and the comment lines right above it go with it.
    """
    inner = set()
    for statement in statements(text):
        stripped = statement.strip()
        if INNER.search(stripped) or set(re.findall(r"\$(\w+)", stripped)) & inner:
            inner.update(re.findall(r"\b(?:set|lappend) (\w+) ", stripped))

    kept = []
    comments = []
    for statement in statements(text):
        stripped = statement.strip()
        if stripped.startswith("#"):
            comments.append(statement)
            continue
        if not stripped:
            kept += comments
            comments = []
            if kept and kept[-1].strip():
                kept.append("")
            continue
        assigned = re.match(r"(?:set|lappend) (\w+) ", stripped)
        if (INNER.search(stripped) or set(re.findall(r"\$(\w+)", stripped)) & inner or
                (assigned and assigned.group(1) in inner)):
            comments = []
            continue
        kept += comments + [statement]
        comments = []
    return kept + comments


def model_statements(path, source):
    """The mode's statements for a timing model, with the sourced SDC in place of its line."""
    match = SOURCED.search(source)
    if not match:
        sys.exit(f"{path} sources no common SDC")
    with open(os.path.join(os.path.dirname(path), match.group(1))) as handle:
        common = handle.read()
    kept = boundary(source.replace(match.group(0), common))

    # The model's arcs hold the block's derate already, so the level above must not add its own.
    cell = os.path.basename(path).split(".")[0]
    last = max(index for index, statement in enumerate(kept) if statement.startswith("set_timing_derate"))
    kept[last + 1:last + 1] = [
        "",
        "# The timing model's arcs carry the block's own derate, so the model takes none here.",
        f"set_timing_derate -early 1.0 -cell_delay [get_lib_cells */{cell}]",
        f"set_timing_derate -late 1.0 -cell_delay [get_lib_cells */{cell}]",
    ]
    return kept


def outward(delay, side):
    """A delay to 0.1 ps, rounded up for -max and down for -min, so that rounding never gains slack."""
    steps = delay * 1e4
    steps = math.ceil(steps - 1e-6) if side == "-max" else math.floor(steps + 1e-6)
    return f"{steps / 1e4:.4f}"


def reference_delays(command, side, budget, clock, target, arrivals, own):
    """Port delay lines that put a budget at the sign-off's reference register.

    Input setup launches at the register's late arrival and input hold at its early one. Output
    setup captures at the early arrival and output hold at the late one, each less the credit that
    the timer gives the port's paths and with the register's uncertainty beyond the clock's own, so
    outputs whose figures differ get lines of their own.
    """
    clocks, credits, uncertainties = arrivals
    reference = clocks[clock]
    if command == "set_input_delay":
        delay = budget + reference["late" if side == "-max" else "early"]
        return [f"{command} -clock {clock} {side} {outward(delay, side)} {target}"]
    check = "setup" if side == "-max" else "hold"
    clock_own = own.get(check, {}).get(clock, own.get(check, {}).get("*"))
    if clock_own is None:
        sys.exit(f"no {check} uncertainty for {clock}")
    groups = {}
    for name in port_names(target, credits):
        credit = credits[name][clock]
        path = uncertainties[name][check]
        extra = 0.0 if path is None else path - clock_own
        # On either side the credit gives slack back and the extra uncertainty takes it.
        shift = extra - credit if side == "-max" else credit - extra
        groups.setdefault(outward(shift, side), []).append(name)
    lines = []
    for shift, names in sorted(groups.items(), key=lambda item: float(item[0])):
        if side == "-max":
            delay = budget - reference["early"] + float(shift)
        else:
            delay = budget - reference["late"] + float(shift)
        ports = target if len(groups) == 1 else f"[get_ports {{{' '.join(names)}}}]"
        lines.append(f"{command} -clock {clock} {side} {outward(delay, side)} {ports}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", help="reference registers and output figures of the final database at the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Without arrivals the budgets stay as they are: the timing models' arcs count from the mean
    # clock arrival once the chip's ideal clocks take off their clock tree paths.
    arrivals = None
    if args.arrivals:
        arrivals = read_arrivals(args.arrivals)
        clocks = arrivals[0]
    with open(args.sdc) as handle:
        source = handle.read()

    variables = {}
    clock = None
    helper_seen = False
    budgets = 0
    lines = [f"# Generated by scripts/handoff_sdc.py from {args.sdc} for {args.corner}."]
    if args.arrivals:
        common = re.search(r"\b(\w+\.common\.sdc)\b", source)
        lines += [
            "# It times the flat netlist with the SPEF of this corner, read after this file. It reads",
            f"# {common.group(1) if common else 'the common SDC'} from its own folder, and the delays below "
            "assume that file's 5%",
            "# derates, drivers and loads. The clocks are propagated through the block's own tree, which",
            "# this file sets.",
            "# Each port delay moves the budget to the register that sign-off counts it from, near each",
            "# clock's mean arrival. Input -max delays add that register's late arrival and -min delays",
            "# its early one. Output -max delays take off its early arrival and -min delays its late one,",
            "# and each gives back the least reconvergence credit between that register and the port's own",
            "# registers and keeps that register's clock uncertainty beyond its clock's own, such as an",
            "# SRAM margin. Every delay is rounded outward to 0.1 ps.",
        ]
        lines += [f"# {name} at {values['reference']}, late {values['late']:.4f} ns, early {values['early']:.4f} ns, "
                  f"mean of all registers {values['mean']:.4f} ns" for name, values in sorted(clocks.items())]
    else:
        lines += [
            "# Port delays are the plain budgets. The clocks stay ideal: the timer then takes each clock's",
            "# mean arrival, the model's clock tree path, off the model's arcs, so that the budgets count",
            "# from the mean arrival as in sign-off. Lines that name the block's inner cells are left out.",
        ]
    lines.append("")
    if args.arrivals:
        inputs = list(statements(source))
        own = clock_uncertainties(inputs)
    else:
        inputs = model_statements(args.sdc, source)
    for statement in inputs:
        stripped = statement.strip()
        if stripped == "source /opt/signoff/sdc.tcl":
            helper_seen = True
            if args.arrivals:
                lines += ["# The port delays hold the block's clock tree, so the clocks are propagated.",
                          "set_propagated_clock [all_clocks]"]
            continue
        match = re.fullmatch(r"set outside \[at_mean_arrival (\w+)\]", stripped)
        if match:
            clock = match.group(1)
            if arrivals is not None and clock not in clocks:
                sys.exit(f"no reference register for {clock}")
            continue
        match = re.fullmatch(r"set (inputs|outputs) (\[get_ports .*\])", stripped)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(set_(?:input|output)_delay) \{\*\}\$outside (-max|-min) (-?[0-9.]+) (.+)", stripped)
        if match:
            command, side, value, target = match.groups()
            if clock is None:
                sys.exit(f"a port delay before any clock: {stripped}")
            name = target.lstrip("$")
            if target.startswith("$"):
                if name not in variables:
                    sys.exit(f"unknown port list {target}")
                target = variables[name]
            if arrivals is None:
                lines.append(f"{command} -clock {clock} {side} {float(value):.4f} {target}")
            else:
                lines += reference_delays(command, side, float(value), clock, target, arrivals, own)
            budgets += 1
            continue
        if "at_mean_arrival" in stripped or "$outside" in stripped:
            sys.exit(f"a budget line that this script does not read: {stripped}")
        lines.append(statement)

    if not helper_seen or budgets == 0:
        sys.exit("the SDC has no port budgets from the helper")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {budgets} port delays at {args.corner}")


if __name__ == "__main__":
    main()
