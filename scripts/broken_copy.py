#!/usr/bin/env python3
import argparse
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
def break_layout(arguments):
    with open(arguments.def_file) as source:
        lines = source.read().split("\n")
    rows = {number: int(line.split()[4]) for number, line in enumerate(lines) if line.startswith("ROW ")}
    if not rows:
        sys.exit("the DEF has no rows")
    middle = (min(rows.values()) + max(rows.values())) / 2
    dropped = {number for number, y in rows.items() if y > middle}
    print(f"{len(dropped)} of {len(rows)} rows, those of the northern half, dropped")
    with open(arguments.out, "w") as copy:
        copy.write("\n".join(line for number, line in enumerate(lines) if number not in dropped))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("fault", choices=["scan-enable", "scan-cut", "reset"])
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--chain", type=int, default=4)
    netlist.add_argument("--output", default="reg_ack")
    netlist.add_argument("--out", required=True)
    layout = commands.add_parser("rows")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    if arguments.command == "netlist":
        break_netlist(arguments)
    else:
        break_layout(arguments)


if __name__ == "__main__":
    main()
