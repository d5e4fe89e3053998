#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
CLASSES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
UNITS = ("u_input.u_fifo", "u_input", "u_detector", "u_segbuf", "u_correlator.gen_lane", "u_correlator", "u_peak",
         "u_result", "u_regs", "u_rst_core", "u_rst_host", "u_rst_smp")
MACROS = ("u_segbuf.u_ref0", "u_segbuf.u_ref1", "u_segbuf.u_ref2", "u_segbuf.u_meas0", "u_segbuf.u_meas1",
          "u_segbuf.u_meas2", "u_peak.u_table0", "u_peak.u_table1")
PORTS = (0, 1)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01                     # relative, between a sum and the run's own figure

# The tree builder's cells and the hand-built CK_CORE trunk sit at the top under these names. With the
# clock gates they must add up to the run's clock power, which the unit table checks.
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_)")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PHYSICAL = (
    ("decap cells", re.compile(r"__decap_\d+$")),
    ("fill cells", re.compile(r"__fill_\d+$")),
    ("tap cells", re.compile(r"__tapvpwrvgnd_\d+$")),
    ("antenna diodes", re.compile(r"__(fake)?diode_\d+$")),
)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SCALES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing")
    return path


# INPUTS
def read_figures(path):
    with open(need(path)) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    try:
        checked = report["checks"]["power"]["figures"]
        summary = report["figures"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no power check figures")
    figures = {}
    for name in FIGURES:
        if name not in summary or name not in checked:
            raise InputError(f"{path}: figure {name} is missing")
        value = checked[name].get("value") if isinstance(checked[name], dict) else None
        if not isinstance(value, (int, float)) or value != summary[name]:
            raise InputError(f"{path}: figure {name} differs between the summary and the power check")
        figures[name] = float(value)
    if figures["power_mw"] <= 0:
        raise InputError(f"{path}: power_mw is {figures['power_mw']}")
    figures["name"] = report.get("name", os.path.basename(os.path.dirname(path)))
    figures["status"] = report["checks"]["power"].get("status", "unknown")
    return figures


def read_macro_adders(path):
    with open(need(path), "rb") as source:
        limits = tomllib.load(source)
    adders = limits.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        raise InputError(f"{path}: no [power] macro_mw table")
    return {cell: float(value) for cell, value in adders.items()}


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path} line 1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path} line {number}: {len(fields)} fields where {len(HEADER)} are expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed power figure")
            rows.append((fields[0].replace("/", "."), fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip())
            if match is None:
                raise InputError(f"{path} line {number}: unparsed activity")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "CK_CORE" not in activity:
        raise InputError(f"{path}: no activity for CK_CORE")
    return activity


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise InputError("unbalanced braces")


def read_clock_energy(path):
    with open(need(path)) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)

    # Liberty gives no energy unit: internal power is in capacitance unit times voltage unit squared.
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)[fF]\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*([m]?)V"?', text)
    if capacitance is None or voltage is None:
        raise InputError(f"{path}: no capacitive_load_unit or voltage_unit")
    unit = (float(capacitance.group(1)) * SCALES[capacitance.group(2).lower()]
            * (float(voltage.group(1)) * SCALES[voltage.group(2)]) ** 2)

    energy = {}
    for port in PORTS:
        pin = re.search(rf"\bpin\s*\(\s*\"?clk{port}\"?\s*\)", text)
        if pin is None:
            raise InputError(f"{path}: no pin clk{port}")
        body = block(text, pin.start())
        values = []
        for edge in ("rise_power", "fall_power"):
            found = re.findall(rf"{edge}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", body)
            if not found:
                raise InputError(f"{path}: no {edge} on pin clk{port}")
            numbers = {float(value) for group in found for value in group.split(",")}
            if len(numbers) != 1:
                raise InputError(f"{path}: {edge} of clk{port} depends on slew or pin state, which this report "
                                 f"does not model")
            values.append(numbers.pop() * unit)
        energy[port] = tuple(values)
    return unit, energy


# CHECKS
def compare(label, value, name, reference):
    error = abs(value - reference) / abs(reference) if reference else float("inf")
    verdict = "PASS" if error <= TOLERANCE else "FAIL"
    return f"{label} {value:.3f} mW against {name} {reference:.3f} mW, {100 * error:.2f} % {verdict}"


# UNITS
def owner(name, cell, macro_cells):
    if cell in macro_cells:
        return "macros (Liberty)"
    if ("." not in name and CLOCK_NAME.match(name)) or CLOCK_GATE.search(cell):
        return "clock tree"
    for row, pattern in PHYSICAL:
        if pattern.search(cell):
            return row
    for unit in UNITS:
        if name.startswith(unit) and name[len(unit):len(unit) + 1] in (".", "["):
            return unit
    return "top"


def report(run, limits):
    figures = read_figures(os.path.join(run, "report.json"))
    adders = read_macro_adders(limits)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    unit, energy = read_clock_energy(os.path.join(run, "power", "macro0.lib"))
    lines = []

    # CLASSES
    macros = [row for row in instances if row[1] in adders]
    adder = sum(adders[row[1]] for row in macros)
    liberty_macro = 1e3 * sum(row[5] for row in macros)
    cycles = figures["workload_ns"] * 1e-9 * activity["CK_CORE"][0] / 2
    lines.append(f"POWER BY CLASS ({figures['name']}, power check {figures['status']})")
    lines.append(f"workload {figures['workload_ns']:.1f} ns, {cycles:.0f} CK_CORE cycles")
    lines.append(f"{'class':<28} {'mW':>9} {'share %':>8}")
    for name in ("power_mw",) + PARTS + CLASSES:
        lines.append(f"{name:<28} {figures[name]:9.3f} {100 * figures[name] / figures['power_mw']:8.1f}")
    lines.append(f"{'macro adder (limits)':<28} {adder:9.3f} {100 * adder / figures['power_mw']:8.1f}")
    lines.append(compare("internal + switching + leakage + macro adder",
                         sum(figures[name] for name in PARTS) + adder, "power_mw", figures["power_mw"]))
    lines.append(compare("clock + sequential + combinational + macro", sum(figures[name] for name in CLASSES),
                         "power_mw", figures["power_mw"]))
    label = f"macro Liberty part {liberty_macro:.3f} mW + adder of {len(macros)} macros {adder:.3f} mW ="
    lines.append(compare(label, liberty_macro + adder, "macro_power_mw", figures["macro_power_mw"]))
    lines.append("")

    # UNITS
    rows = list(UNITS) + ["top", "clock tree"] + [row for row, _ in PHYSICAL] + ["macros (Liberty)"]
    sums = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in rows}
    for name, cell, internal, switching, leakage, total in instances:
        entry = sums[owner(name, cell, adders)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    lines.append("POWER BY UNIT")
    lines.append(f"{'unit':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} "
                 f"{'share %':>8}")
    for row in rows:
        count, internal, switching, leakage, total = sums[row]
        lines.append(f"{row:<28} {count:7d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:9.3f} "
                     f"{1e3 * total:9.3f} {100e3 * total / figures['power_mw']:8.1f}")
    lines.append(f"{'macro adder (limits)':<28} {len(macros):7d} {'':>9} {'':>9} {'':>9} {adder:9.3f} "
                 f"{100 * adder / figures['power_mw']:8.1f}")
    table_total = 1e3 * sum(entry[4] for entry in sums.values()) + adder
    lines.append(f"{'all':<28} {len(instances):7d} {'':>9} {'':>9} {'':>9} {table_total:9.3f} "
                 f"{100 * table_total / figures['power_mw']:8.1f}")
    lines.append(compare("instance table + macro adder", table_total, "power_mw", figures["power_mw"]))
    lines.append(compare("clock tree row", 1e3 * sums["clock tree"][4], "clock_power_mw", figures["clock_power_mw"]))
    lines.append("")

    # MACRO PORTS
    core_edges = activity["CK_CORE"][0]
    lines.append("MACRO PORT CLOCKS")
    for port in PORTS:
        rise, fall = energy[port]
        lines.append(f"clk{port} energy {rise * 1e12:.4f} pJ per rising and {fall * 1e12:.4f} pJ per falling edge "
                     f"(Liberty unit {unit * 1e12:g} pJ, capacitance unit times voltage unit squared)")
    lines.append("Duty is the share of CK_CORE cycles with csbN low, one minus the pin's static probability in "
                 "the activity file.")
    lines.append("Ungated is the clock pin's own edge rate times its energy. Gated assumes the port clock "
                 "runs only in cycles with csbN low.")
    lines.append(f"{'port':<24} {'clk edges/s':>12} {'duty':>9} {'low cycles':>10} {'pJ/cycle':>9} "
                 f"{'ungated mW':>10} {'gated mW':>9}")
    ungated_sum = 0.0
    gated_sum = 0.0
    slow_pins = 0
    missing = []
    for macro in MACROS:
        if not any(row[0] == f"{macro}.u_macro" for row in macros):
            missing.append(f"{macro}.u_macro")
            continue
        for port in PORTS:
            clock = activity.get(f"{macro}.u_macro.clk{port}")
            select = activity.get(f"{macro}.u_macro.csb{port}")
            if clock is None or select is None:
                missing.append(f"{macro}.u_macro.clk{port} or csb{port}")
                continue
            if clock[0] < core_edges * (1 - TOLERANCE):
                slow_pins += 1
            duty = 1.0 - select[1]
            per_cycle = sum(energy[port])
            ungated = 1e3 * clock[0] / 2 * per_cycle
            gated = 1e3 * core_edges / 2 * duty * per_cycle
            ungated_sum += ungated
            gated_sum += gated
            lines.append(f"{macro + ' port ' + str(port):<24} {clock[0]:12.5e} {duty:9.6f} {duty * cycles:10.0f} "
                         f"{per_cycle * 1e12:9.4f} {ungated:10.4f} {gated:9.4f}")
    lines.append(f"{'sum':<24} {'':>12} {'':>9} {'':>10} {'':>9} {ungated_sum:10.4f} {gated_sum:9.4f}")
    if slow_pins:
        lines.append(f"{slow_pins} macro clock pins toggle below the CK_CORE rate of {core_edges:.5e} edges/s, so "
                     f"their ungated figure is already gated")
    else:
        lines.append(f"every macro clock pin toggles at the CK_CORE rate of {core_edges:.5e} edges/s")
    lines.append(f"gating the port clocks on csbN leaves {gated_sum:.4f} mW of {ungated_sum:.4f} mW, "
                 f"{ungated_sum - gated_sum:.4f} mW less")
    liberty_internal = 1e3 * sum(row[2] for row in macros)
    lines.append(f"macro internal power in the instance table {liberty_internal:.4f} mW")
    for name in missing:
        lines.append(f"macro port {name}: no instance or activity FAIL")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits with the [power] macro_mw table")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        lines = report(arguments.run, arguments.limits)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        lines = [f"power report {arguments.run}: {error} FAIL"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    return 1 if any(line.endswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
