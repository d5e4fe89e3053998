#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure

INPUT_REACH_UM = 300.0              # reach of the input port's spares
INPUT_LEAST = 250                   # input spares at least within that reach
REGION_REACH_UM = 100.0             # a spare's distance to the nearest cell of its own units
SPARE = re.compile(r"^spare_([a-z]+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"__conb_\d+$")
CLOCK_PINS = ("CLK", "CLK_N", "clk0", "clk1")
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB")
SECTIONS = ("COMPONENTS", "PINS", "NETS")


class InputError(Exception):
    pass


# DEF
class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.scale = None
        self.components = {}            # name -> (master, x, y) in um, lower left; x None if unplaced
        self.pins = {}                  # port -> (x, y) in um
        self.pin_direction = {}         # port -> INPUT, OUTPUT or INOUT
        self.nets = {}                  # net -> [(instance or PIN, pin)]
        self.clock_nets = set()         # nets marked USE CLOCK
        self.net_of = {}                # (instance, pin) -> net
        self.read(path)

    def read(self, path):
        statements = {name: [] for name in SECTIONS}
        section = None
        text = []
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.scale = float(words[3])
                    elif words[0] in SECTIONS:
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    statements[section].append(" ".join(text))
                    text = []
        if self.scale is None:
            raise InputError("no UNITS DISTANCE MICRONS line")
        for name in SECTIONS:
            if not statements[name]:
                raise InputError(f"no {name} section")
        for statement in statements["COMPONENTS"]:
            self.component(statement)
        for statement in statements["PINS"]:
            self.pin(statement)
        for statement in statements["NETS"]:
            self.net(statement)

    def component(self, statement):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"unparsed component: {statement[:80]}")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        x = y = None
        if place:
            x, y = int(place.group(1)) / self.scale, int(place.group(2)) / self.scale
        self.components[name] = (master, x, y)

    def pin(self, statement):
        match = re.match(r"- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if match and direction:
            self.pin_direction[match.group(1)] = direction.group(1)
        if match and place:
            self.pins[match.group(1)] = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale)

    def net(self, statement):
        match = re.match(r"- (\S+)(.*)", statement)
        if not match:
            raise InputError(f"unparsed net: {statement[:80]}")
        name = match.group(1).replace("\\", "")
        connections = re.split(r"\s\+\s|;", match.group(2))[0]
        members = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            instance = instance if instance == "PIN" else instance.replace("\\", "")
            members.append((instance, pin))
            if instance != "PIN":
                self.net_of[(instance, pin)] = name
        self.nets[name] = members
        if re.search(r"\+ USE CLOCK\b", match.group(2)):
            self.clock_nets.add(name)

    def centre(self, name):
        master, x, y = self.components[name]
        if x is None:
            return None
        width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
        return x + width / 2, y + height / 2

    def area(self, name):
        width, height = self.masters[self.components[name][0]]["size"]
        return width * height


# PLAN
def read_plan(path):
    plan = {"clock": None, "regions": {}, "spares": {}, "ties": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 2 and words[1] in ("leaf", "tie"):
                plan["clock"] = words[1]
            elif words[0] == "region" and len(words) >= 3:
                plan["regions"][words[1]] = words[2:]
            elif words[0] in ("spare", "tie") and len(words) == 4:
                plan["spares" if words[0] == "spare" else "ties"][words[1]] = (words[2], words[3])
            else:
                raise InputError(f"{path}:{number}: unparsed plan line '{line.strip()}'")
    if plan["clock"] is None or not plan["regions"] or not plan["spares"]:
        raise InputError(f"{path} lacks its clock, regions or spares")
    return plan


# SPARE STATE
def tie_nets(layout):
    nets = set()
    for name, members in layout.nets.items():
        for instance, pin in members:
            if instance != "PIN" and pin in ("HI", "LO") and TIE.search(layout.components.get(instance, ("",))[0]):
                nets.add(name)
    return nets


# A clock net is a clock port's net, a net of a built tree, or one that clocks other registers.
def is_clock_net(layout, net, spare):
    if net in layout.clock_nets:
        return True
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN" and pin.startswith("CK_"):
            return True
        if instance not in ("PIN", spare) and pin in CLOCK_PINS and not SPARE.match(instance):
            return True
    return False


def faults_of(layout, ties, name, clock):
    master = layout.components[name][0]
    faults = []
    for pin, direction in layout.masters[master]["pins"].items():
        if pin in SUPPLY_PINS:
            continue
        net = layout.net_of.get((name, pin))
        if direction == "OUTPUT":
            others = [m for m in layout.nets.get(net, []) if m != (name, pin)]
            if others:
                faults.append(f"output {pin} drives net {net}")
        elif net is None:
            faults.append(f"input {pin} is open")
        elif pin in CLOCK_PINS and clock != "tie":
            if not is_clock_net(layout, net, name) and (clock == "leaf" or net not in ties):
                faults.append(f"clock {pin} is on {net}, which is no register clock net")
        elif net not in ties:
            faults.append(f"input {pin} is on {net}, not on a tie net")
    return faults


# TAKEN SPARES
def read_taken(path):
    taken = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            pairs = [re.fullmatch(r"([^=]+)=([^=]+)", word) for word in words[3:]]
            pins = {pair.group(1): pair.group(2).replace("\\", "") for pair in pairs if pair}
            if (words[0] != "taken" or len(words) < 4 or words[1] in taken
                    or not all(pairs) or len(pins) != len(pairs)):
                raise InputError(f"{path}:{number}: unparsed taken line '{line.strip()}'")
            taken[words[1]] = (words[2], pins)
    if not taken:
        raise InputError(f"{path} names no taken spare")
    return taken


def drives(layout, instance, pin):
    if instance == "PIN":
        return layout.pin_direction.get(pin) in ("INPUT", "INOUT")
    return layout.masters[layout.components[instance][0]]["pins"].get(pin) in ("OUTPUT", "INOUT")


def loads(layout, instance, pin):
    if instance == "PIN":
        return layout.pin_direction.get(pin) in ("OUTPUT", "INOUT")
    return layout.masters[layout.components[instance][0]]["pins"].get(pin, "OUTPUT") != "OUTPUT"


# A taken spare must be wired exactly as its list line says, with every input on a driven net
# that is not a tie net and its output on a net that has a load and no other driver.
def taken_faults(layout, ties, name, master, pins):
    if name not in layout.components:
        return ["missing from the DEF"]
    if layout.components[name][0] != master:
        return [f"{layout.components[name][0]} in the DEF, listed {master}"]
    signals = {pin: direction for pin, direction in layout.masters[master]["pins"].items()
               if pin not in SUPPLY_PINS}
    faults = [f"{master} has no pin {pin}" for pin in sorted(set(pins) - set(signals))]
    for pin, direction in signals.items():
        net = layout.net_of.get((name, pin))
        if pin not in pins:
            faults.append(f"pin {pin} is not in the list")
        elif net != pins[pin]:
            faults.append(f"pin {pin} is on {net or 'no net'}, listed {pins[pin]}")
        if net is None:
            continue
        others = [member for member in layout.nets.get(net, []) if member != (name, pin)]
        if direction == "OUTPUT":
            if not any(loads(layout, *member) for member in others):
                faults.append(f"output {pin} on {net} drives no load")
            for member in others:
                if drives(layout, *member):
                    faults.append(f"output {pin} on {net} meets the driver {' '.join(member)}")
        elif net in ties:
            faults.append(f"input {pin} is on the tie net {net}")
        elif not any(drives(layout, *member) for member in others):
            faults.append(f"input {pin} is on {net}, which has no driver")
    return faults


def pin_text(layout, name):
    master = layout.components[name][0]
    return " ".join(f"{pin}={layout.net_of.get((name, pin), '-')}"
                    for pin in layout.masters[master]["pins"] if pin not in SUPPLY_PINS)


def distance_to(points, x, y):
    return min((math.hypot(px - x, py - y) for px, py in points), default=math.inf)


def unit_points(layout, units):
    prefixes = tuple(unit + sep for unit in units for sep in "./")
    return [layout.centre(name) for name, (master, x, y) in layout.components.items()
            if x is not None and name.startswith(prefixes)]


# REPORTS
def type_table(layout, names, regions):
    types = sorted({SPARE.match(name).group(2) for name in names})
    counts = {}
    for name in names:
        region, kind = SPARE.match(name).group(1, 2)
        counts[(region, kind)] = counts.get((region, kind), 0) + 1
    lines = ["region    " + "".join(f"{kind:>7}" for kind in types) + "  total  area um2"]
    for region in regions + ["all"]:
        row = [sum(counts.get((r, kind), 0) for r in (regions if region == "all" else [region])) for kind in types]
        area = sum(layout.area(name) for name in names if region == "all" or SPARE.match(name).group(1) == region)
        lines.append(f"{region:<10}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>7}{area:>10.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--taken")
    arguments = parser.parse_args()

    try:
        masters = structure.read_lef()
        layout = Layout(arguments.def_file, masters)
        plan = read_plan(arguments.plan) if arguments.plan else None
        taken = read_taken(arguments.taken) if arguments.taken else {}
    except (OSError, InputError, ValueError, KeyError) as error:
        print(f"spare pool unreadable: {error} FAIL")
        return 1
    if arguments.check and plan is None:
        print("spare check needs the plan (--plan) FAIL")
        return 1

    unknown = sorted({master for master, _, _ in layout.components.values() if master not in masters})
    spares = sorted(name for name, (master, _, _) in layout.components.items()
                    if SPARE.match(name) and not TIE.search(master))
    if unknown:
        print(f"spare pool unreadable: masters without a LEF view, such as {unknown[0]} FAIL")
        return 1
    if not spares:
        print(f"no spare cells in {arguments.def_file} FAIL")
        return 1
    ties = tie_nets(layout)
    clock = plan["clock"] if plan else None
    regions = list(plan["regions"]) if plan else sorted({SPARE.match(name).group(1) for name in spares})

    # FREE SPARES
    free = [name for name in spares if layout.components[name][1] is not None
            and not faults_of(layout, ties, name, clock)]
    taken_failed = {}
    for name, (master, pins) in taken.items():
        if name in free:
            taken_failed[name] = ["listed as taken but free in the DEF"]
        elif name in layout.components and name not in spares:
            taken_failed[name] = ["not a spare cell"]
        elif name in layout.components and layout.components[name][1] is None:
            taken_failed[name] = ["not placed"]
        else:
            taken_failed[name] = taken_faults(layout, ties, name, master, pins)
    if not arguments.check:
        print(f"{'spare':<26}{'type':<7}{'master':<27}{'x um':>10}{'y um':>10}  region")
        for name in sorted(free, key=lambda n: (SPARE.match(n).group(1), SPARE.match(n).group(2), layout.centre(n))):
            x, y = layout.centre(name)
            region, kind = SPARE.match(name).group(1, 2)
            print(f"{name:<26}{kind:<7}{layout.components[name][0]:<27}{x:>10.2f}{y:>10.2f}  {region}")
        print(f"free spares {len(free)} of {len(spares)}")
        for line in type_table(layout, free, regions):
            print(line)
        if not taken:
            return 0

        # TAKEN SPARES
        print()
        print(f"{'taken spare':<26}{'type':<7}{'master':<27}{'x um':>10}{'y um':>10}  pins")
        listed = sorted(name for name in taken if name in spares and layout.components[name][1] is not None)
        for name in listed:
            x, y = layout.centre(name)
            kind = SPARE.match(name).group(2)
            print(f"{name:<26}{kind:<7}{layout.components[name][0]:<27}{x:>10.2f}{y:>10.2f}  {pin_text(layout, name)}")
        print(f"taken spares {len(listed)} of {len(spares)}")
        faults = [(name, fault) for name in sorted(taken) for fault in taken_failed[name]]
        for name, fault in faults:
            print(f"taken spare {name}: {fault} FAIL")
        return 1 if faults else 0

    # CHECK AGAINST THE PLAN
    failed = []

    def verdict(text, good):
        print(f"{text} {'PASS' if good else 'FAIL'}")
        if not good:
            failed.append(text)

    # TAKEN SPARES
    taken_good = set()
    for name, (master, pins) in sorted(taken.items()):
        if name not in plan["spares"]:
            verdict(f"taken spare {name} is not in the plan", False)
        elif plan["spares"][name][0] != master:
            verdict(f"taken spare {name} is listed as {master}, planned {plan['spares'][name][0]}", False)
        elif taken_failed[name]:
            for fault in taken_failed[name]:
                verdict(f"taken spare {name}: {fault}", False)
        else:
            taken_good.add(name)
            verdict(f"taken spare {name} {pin_text(layout, name)}", True)

    for name, (master, region) in sorted(plan["spares"].items()):
        if name not in layout.components:
            verdict(f"spare {name} ({master}) is missing", False)
        elif layout.components[name][0] != master:
            verdict(f"spare {name} is {layout.components[name][0]}, planned {master}", False)
        elif layout.components[name][1] is None:
            verdict(f"spare {name} is not placed", False)
        elif name not in taken:
            for fault in faults_of(layout, ties, name, clock):
                verdict(f"spare {name}: {fault}", False)
    for name in spares:
        if name not in plan["spares"]:
            verdict(f"spare {name} is not in the plan", False)
    for name, (master, region) in sorted(plan["ties"].items()):
        if layout.components.get(name, ("",))[0] != master:
            verdict(f"tie {name} ({master}) is missing", False)

    present = [name for name in plan["spares"] if name in layout.components and layout.components[name][1] is not None]
    flops = [name for name in present if "SCD" in masters[layout.components[name][0]]["pins"]
             or SPARE.match(name).group(2).startswith(("df", "sdf"))]
    scan_nets = {net for (instance, pin), net in layout.net_of.items() if pin == "SCD"}
    chained = [name for name in flops if layout.net_of.get((name, "SCD")) not in (None, *ties)
               or layout.net_of.get((name, "Q")) in scan_nets]
    verdict(f"spare flops {len(flops)}, in a scan chain {len(chained)}", not chained)
    if taken:
        others = [name for name in present if name not in taken]
        in_use = [name for name in present if name in taken_good]
        verdict(f"spares planned {len(plan['spares'])}, present {len(present)}, taken {len(in_use)}, free "
                f"{len([n for n in others if n in free])}", len(present) == len(plan["spares"])
                and set(others) <= set(free) and len(in_use) == len(taken))
    else:
        verdict(f"spares planned {len(plan['spares'])}, present {len(present)}, free "
                f"{len([n for n in present if n in free])}",
                len(present) == len(plan["spares"]) and set(present) <= set(free))

    # REGIONS
    for region, units in plan["regions"].items():
        points = unit_points(layout, units)
        members = [name for name in present if plan["spares"][name][1] == region]
        far = [name for name in members if distance_to(points, *layout.centre(name)) > REGION_REACH_UM]
        planned = sum(1 for _, planned_region in plan["spares"].values() if planned_region == region)
        verdict(f"region {region} ({' '.join(units)}): {len(members)} of {planned} spares, "
                f"{len(far)} beyond {REGION_REACH_UM:.0f} um of its cells", len(members) == planned and not far)

    input_pins = [point for port, point in layout.pins.items() if port.startswith("in_")]
    if not input_pins:
        verdict("no in_* pins in the layout", False)
    near_unit = input_pins + unit_points(layout, ["u_input"])
    inputs = [name for name in present if plan["spares"][name][1] == "input"]
    by_pins = [name for name in inputs if distance_to(input_pins, *layout.centre(name)) <= INPUT_REACH_UM]
    by_unit = [name for name in inputs if distance_to(near_unit, *layout.centre(name)) <= INPUT_REACH_UM]
    verdict(f"input spares within {INPUT_REACH_UM:.0f} um of the in_* pins {len(by_pins)}, least {INPUT_LEAST}",
            len(by_pins) >= INPUT_LEAST)
    print(f"input spares within {INPUT_REACH_UM:.0f} um of the in_* pins or of a cell of u_input: {len(by_unit)}")

    for line in type_table(layout, present, regions):
        print(line)
    tie_area = sum(layout.area(name) for name in plan["ties"] if name in layout.components)
    print(f"ties {len(plan['ties'])} {tie_area:.1f} um2, flop clocks {clock}")
    if failed:
        print(f"spare check: {len(failed)} failed FAIL")
        return 1
    print("spare check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
