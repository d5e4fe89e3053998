#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure
from power_report import InputError, need, read_activity, read_figures, read_instances

CLOCK_PORTS = ("CK_CORE", "CK_HOST", "CK_SMP")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"__(s?df[xrs]tp|sedfxtp)_\d+$")
MUX = re.compile(r"__mux2(i?)_\d+$")
DIODE = re.compile(r"__(fake)?diode_\d+$")
TEST_PORT = re.compile(r"^(scan_|test_mode)")
GATED_SPAN_UM = (648.0, 2620.0)
TOLERANCE = 0.01
DEPTH = 64

# A new gate costs its own power and that of the tree stage that drives it, about 12 uW at tt by
# 3.0's clock figures. A group's saving is charged that much.
GATE_CHARGE_W = 12e-6
TYPICAL_DUTY = 0.05


# INPUTS
def read_placement(path, masters):
    with open(need(path)) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if units is None or section is None:
        raise InputError(f"{path}: no distance units or no COMPONENTS section")
    scale = float(units.group(1))
    placement = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match is None or match.group(2) not in masters:
            continue
        width, height = masters[match.group(2)]["size"]
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        placement[name] = (int(match.group(3)) / scale + width / 2, int(match.group(4)) / scale + height / 2)
    if not placement:
        raise InputError(f"{path}: no placed components")
    return placement


def read_crossings(path):
    with open(need(path), "rb") as source:
        configuration = tomllib.load(source)
    names = set()
    for crossing in configuration.get("crossing", []):
        names.update(crossing.get("from", []))
        names.update(crossing.get("to", []))
    if not names:
        raise InputError(f"{path}: no [[crossing]] entries")
    return names


# CLOCK, ENABLE AND PORTS
def trace_clock(design, net):
    gated = False
    for _ in range(DEPTH):
        instance, pin = design.drivers.get(net, (None, None))
        if instance == "PORT" and pin in CLOCK_PORTS:
            return pin, gated
        if instance is None or instance == "PORT":
            break
        if CLOCK_GATE.search(design.master(instance)):
            gated = True
            net = design.pin_net(instance, "CLK")
        elif structure.through(design, instance)[0] is not None:
            net = design.pin_net(instance, "A")
        else:
            break
    raise InputError(f"clock net {net} does not trace through buffers and gates to {', '.join(CLOCK_PORTS)}")


def root(design, net, active_high):
    for _ in range(DEPTH):
        instance, _ = design.drivers.get(net, (None, None))
        if instance is None or instance == "PORT":
            break
        output, inverts = structure.through(design, instance)
        if output is None:
            break
        net = design.pin_net(instance, "A")
        active_high ^= bool(inverts)
    return net, active_high


def driven_by_inverter_of(design, net, source):
    instance, _ = design.drivers.get(net, (None, None))
    if instance is None or instance == "PORT":
        return False
    output, inverts = structure.through(design, instance)
    return output is not None and inverts == 1 and design.pin_net(instance, "A") == source


def load_enable(design, flop):
    pins = design.instances[flop][1]
    if "DE" in pins:
        return root(design, design.pin_net(flop, "DE"), True)
    driver, _ = design.drivers.get(design.pin_net(flop, "D"), (None, None))
    mux = None if driver in (None, "PORT") else MUX.search(design.master(driver))
    if mux is None:
        return None
    output = design.pin_net(flop, "Q")

    # An inverting mux holds the register only when its data input is the complement of Q.
    for data, loads_when_high in (("A0", True), ("A1", False)):
        net = design.pin_net(driver, data)
        holds = driven_by_inverter_of(design, net, output) if mux.group(1) else net == output
        if holds:
            return root(design, design.pin_net(driver, "S"), loads_when_high)
    return None


def from_input_port(design, net):
    for _ in range(DEPTH):
        instance, pin = design.drivers.get(net, (None, None))
        if instance == "PORT":
            return design.ports.get(pin) == "input" and not TEST_PORT.match(pin)
        if instance is None or not structure.BUFFER.search(design.master(instance)):
            return False
        net = design.pin_net(instance, "A")
    return False


# Scan-out ports do not count: they are read only in shift, where scan_en opens every gate.
def to_output_port(design, net, depth=0):
    for instance, pin in design.loads.get(net, []):
        if instance == "PORT":
            if not TEST_PORT.match(pin):
                return True
            continue
        if depth < DEPTH and structure.BUFFER.search(design.master(instance)):
            if to_output_port(design, design.pin_net(instance, "X"), depth + 1):
                return True
    return False


# Synthesis folds some load enables into an AND-OR cell in front of a plain scan flop. Such flops
# stay out of the estimate, and the summary counts them.
def reads_own_output(design, flop):
    driver, _ = design.drivers.get(design.pin_net(flop, "D"), (None, None))
    if driver in (None, "PORT") or FLOP.search(design.master(driver)):
        return False
    return design.pin_net(flop, "Q") in {design.net(net) for net in design.instances[driver][1].values()}


def net_activity(design, activity, net):
    instance, pin = design.drivers.get(net, (None, None))
    name = pin if instance == "PORT" else f"{instance}.{pin}"
    if instance is None or name not in activity:
        raise InputError(f"enable net {net} has no activity line (driver pin {name})")
    return activity[name][1]


# NAMES
def register_name(flop):
    return re.sub(r"\[\d+\]$", "", flop.split("$")[0])


def unit_of(flops):
    return ".".join(os.path.commonprefix([register_name(flop).split(".")[:-1] for flop in flops]))


def crossing_register(flop, crossings):
    name = flop.split("$")[0]
    return any(name == entry or (name.startswith(entry) and name[len(entry)] in ".[") for entry in crossings)


# GROUPS
def measure(arguments):
    figures = read_figures(need(arguments.report))
    instances = {row[0]: (row[1], row[5]) for row in read_instances(arguments.instances)}
    activity = read_activity(arguments.activity)
    crossings = read_crossings(arguments.config)
    design = structure.Netlist(need(arguments.netlist))
    placement = read_placement(arguments.def_file, design.masters)

    flops = sorted(name for name, (master, _) in design.instances.items() if FLOP.search(master))
    if not flops:
        raise InputError(f"{arguments.netlist}: no flops")
    leaves = {}
    groups = {}
    plain = {"all": [0, 0.0], "spare": [0, 0.0], "feedback": [0, 0.0]}
    for flop in flops:
        if flop not in instances:
            raise InputError(f"flop {flop} has no row in {arguments.instances}")
        if flop not in placement:
            raise InputError(f"flop {flop} is not placed in {arguments.def_file}")
        power = instances[flop][1]
        leaf = design.pin_net(flop, "CLK")
        if leaf not in leaves:
            try:
                clock, gated = trace_clock(design, leaf)
            except InputError as error:
                raise InputError(f"flop {flop}: {error}")
            driver, _ = design.drivers[leaf]
            sinks = sum(1 for instance, _ in design.loads[leaf] if instance == "PORT" or
                        not DIODE.search(design.master(instance)))
            if driver != "PORT" and driver not in instances:
                raise InputError(f"clock driver {driver} has no row in {arguments.instances}")
            driver_power = 0.0 if driver == "PORT" else instances[driver][1]
            leaves[leaf] = (clock, gated, driver_power / sinks)
        clock, gated, leaf_share = leaves[leaf]

        enable = load_enable(design, flop)
        if enable is None:
            kinds = ["all", "spare" if flop.startswith("spare_") else None,
                     "feedback" if reads_own_output(design, flop) else None]
            for kind in filter(None, kinds):
                plain[kind][0] += 1
                plain[kind][1] += power
            continue
        # Flops behind a gate of 3.0 form groups of their own, which the estimate leaves out.
        group = groups.setdefault((clock, gated) + enable, {"flops": [], "power": 0.0, "leaf": 0.0, "x": [],
                                                             "y": [], "crossing": 0, "port": 0})
        group["flops"].append(flop)
        group["power"] += power
        group["leaf"] += leaf_share
        group["x"].append(placement[flop][0])
        group["y"].append(placement[flop][1])
        group["crossing"] += crossing_register(flop, crossings)
        group["port"] += (from_input_port(design, design.pin_net(flop, "D"))
                          or to_output_port(design, design.pin_net(flop, "Q")))

    for (clock, gated, net, active_high), group in groups.items():
        probability = net_activity(design, activity, net)
        group.update(clock=clock, gated=gated, enable=net if active_high else f"!{net}",
                     duty=probability if active_high else 1.0 - probability, unit=unit_of(group["flops"]))
        names = sorted({register_name(flop)[len(group["unit"]) + 1 if group["unit"] else 0:]
                        for flop in group["flops"]})
        group["registers"] = ",".join(names[:2]) + (f",+{len(names) - 2}" if len(names) > 2 else "")
        inside = [GATED_SPAN_UM[0] <= x <= GATED_SPAN_UM[1] for x in group["x"]]
        group["span"] = "inside" if all(inside) else "beyond" if not any(inside) else "both"
        group["saving"] = (1.0 - group["duty"]) * (group["power"] + group["leaf"]) - GATE_CHARGE_W
    table_flops = sum(power for cell, power in instances.values() if FLOP.search(cell))
    return figures, list(groups.values()), plain, table_flops


# TABLE
HEADING = (f"{'#':>4} {'unit':<32} {'registers':<44} {'clock':<7} {'flops':>5} {'span':<6} {'x um':>11} "
           f"{'y um':>11} {'duty':>7} {'flop mW':>8} {'leaf mW':>8} {'saving mW':>9} {'cumul mW':>9} {'gated':<5} "
           f"{'cross':>5} {'port':>4} {'note':<5} enable")


def row(rank, group, cumulative, break_even):
    note = "small" if len(group["flops"]) < break_even else "-"
    saving = "-" if group["gated"] else f"{1e3 * group['saving']:9.4f}"
    total = "-" if cumulative is None else f"{1e3 * cumulative:9.4f}"
    return (f"{rank:>4} {group['unit'] or 'top':<32} {group['registers']:<44} {group['clock']:<7} "
            f"{len(group['flops']):5d} {group['span']:<6} {min(group['x']):5.0f}-{max(group['x']):<5.0f} "
            f"{min(group['y']):5.0f}-{max(group['y']):<5.0f} {group['duty']:7.4f} {1e3 * group['power']:8.4f} "
            f"{1e3 * group['leaf']:8.4f} {saving:>9} {total:>9} {'yes' if group['gated'] else 'no':<5} "
            f"{group['crossing'] or '-':>5} {group['port'] or '-':>4} {note:<5} {group['enable']}")


def report(arguments):
    figures, groups, plain, table_flops = measure(arguments)
    ungated = sorted((group for group in groups if not group["gated"]), key=lambda group: -group["saving"])
    gated = sorted((group for group in groups if group["gated"]), key=lambda group: -group["power"])
    flops = sum(len(group["flops"]) for group in ungated)
    if not flops:
        raise InputError("no ungated register group has a load enable")
    per_flop = sum(group["power"] + group["leaf"] for group in ungated) / flops
    break_even = math.ceil(GATE_CHARGE_W / ((1.0 - TYPICAL_DUTY) * per_flop))
    lines = [f"LOAD ENABLE GROUPS ({figures['name']}, {figures['power_mw']:.3f} mW on the workload)",
             f"gate charge {1e6 * GATE_CHARGE_W:.0f} uW a group, gated span x {GATED_SPAN_UM[0]:.0f} to "
             f"{GATED_SPAN_UM[1]:.0f} um, duty from the enable net's static probability, small below {break_even} "
             f"flops", "", HEADING]

    # UNGATED GROUPS
    cumulative = 0.0
    for rank, group in enumerate(ungated, start=1):
        cumulative += group["saving"]
        lines.append(row(rank, group, cumulative, break_even))
    lines += ["", "GROUPS ALREADY BEHIND A GATE", HEADING]
    lines += [row(rank, group, None, break_even) for rank, group in enumerate(gated, start=1)]
    lines.append("")

    # SUMMARY
    paying = [group for group in ungated if group["saving"] > 0]
    lines.append("SUMMARY")
    lines.append(f"mean power of an ungated enable flop with its leaf driver share {1e6 * per_flop:.3f} uW, so a "
                 f"group pays for its gate at duty {TYPICAL_DUTY} from {break_even} flops")
    lines.append(f"ungated enable groups {len(ungated)}, {flops} flops, flop power "
                 f"{1e3 * sum(group['power'] for group in ungated):.3f} mW, leaf driver share "
                 f"{1e3 * sum(group['leaf'] for group in ungated):.3f} mW")
    for clock in CLOCK_PORTS:
        members = [group for group in ungated if group["clock"] == clock]
        lines.append(f"  {clock:<7} groups {len(members):4d} flops {sum(len(group['flops']) for group in members):5d} "
                     f"flop power {1e3 * sum(group['power'] for group in members):7.3f} mW, saving of paying groups "
                     f"{1e3 * sum(group['saving'] for group in members if group['saving'] > 0):7.3f} mW")
    inside = [group for group in paying if group["span"] == "inside"]
    lines.append(f"paying groups {len(paying)}, {sum(len(group['flops']) for group in paying)} flops, saving "
                 f"{1e3 * sum(group['saving'] for group in paying):.3f} mW, of it {len(inside)} groups inside the "
                 f"span {1e3 * sum(group['saving'] for group in inside):.3f} mW")
    lines.append(f"groups already behind a gate {len(gated)}, {sum(len(group['flops']) for group in gated)} flops, "
                 f"flop power {1e3 * sum(group['power'] for group in gated):.3f} mW")
    lines.append(f"no load enable (left out) {plain['all'][0]} flops {1e3 * plain['all'][1]:.3f} mW, of them "
                 f"{plain['spare'][0]} spare flops {1e3 * plain['spare'][1]:.3f} mW and {plain['feedback'][0]} flops "
                 f"whose D cell reads their own Q {1e3 * plain['feedback'][1]:.3f} mW")

    # FIFO WORDS
    lines += ["", "INPUT FIFO WORDS", HEADING]
    for group in ungated + gated:
        if group["unit"] == "u_input.u_fifo" and group["registers"].startswith("storage["):
            lines.append(row(ungated.index(group) + 1 if group in ungated else "-", group, None, break_even))
    lines.append("")

    # POWER CHECK
    grouped = sum(group["power"] for group in groups) + plain["all"][1]
    error = abs(grouped - table_flops) / table_flops
    lines.append(f"flop power of the groups {1e3 * grouped:.3f} mW against {1e3 * table_flops:.3f} mW of the "
                 f"instance table's flops, {100 * error:.2f} %, {100 * grouped / (1e-3 * figures['power_mw']):.1f} % "
                 f"of the total {'PASS' if error <= TOLERANCE else 'FAIL'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the crossing lists")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        lines = report(arguments)
    except (InputError, OSError, structure.NetlistError, tomllib.TOMLDecodeError) as error:
        lines = [f"gating groups: {error} FAIL"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    return 1 if any(line.endswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
