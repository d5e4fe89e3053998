#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure

DELAY_CELL = re.compile(r"__(dlygate4sd\d+|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
REGISTER = re.compile(r"__(s?e?df\w*|s?dfx\w*)_\d+$")
BIT = re.compile(r"\[\d+\]")

# Gates that release 3.1 added carry these names, and the FIFO words are the word gates among them.
WORD_GATE = re.compile(r"[./]u_\w*word_gate[./]u_cell$")
LOAD_GATE = re.compile(r"[./]u_\w*load_gate[./]u_cell$")


class Unreadable(Exception):
    pass


# CLOCK OF A REGISTER
# The clock pin is walked back through buffers, inverters and clock gates to its port.
def clock_path(design, instance, cache):
    net = design.pin_net(instance, "CLK")
    if net is None:
        raise Unreadable(f"register {instance} has no CLK pin")
    gates = []
    seen = []
    while True:
        if net in cache:
            root, above = cache[net]
            result = (root, gates + above)
            break
        seen.append((net, list(gates)))
        driver = design.drivers.get(net)
        if driver is None:
            raise Unreadable(f"clock net {net} of {instance} has no driver")
        name, pin = driver
        if name == "PORT":
            result = (pin, gates)
            break
        master = design.master(name)
        if CLOCK_GATE.search(master):
            gates.append(name)
            net = design.pin_net(name, "CLK")
            continue
        through, _ = structure.through(design, name)
        if through is None:
            result = (f"{master.split('__')[-1]} {name}", gates)
            break
        net = design.pin_net(name, "A")
    root, full = result
    for net, before in seen:
        cache[net] = (root, full[len(before):])
    return result


def gate_class(gates):
    if not gates:
        return "ungated"
    if WORD_GATE.search(gates[0]):
        return "FIFO word gate"
    if LOAD_GATE.search(gates[0]):
        return "load gate"
    return "earlier gate"


def group_of(instance):
    return BIT.sub("", instance.split("$")[0])


def gate_label(gates):
    return BIT.sub("", re.sub(r"[./]u_cell$", "", gates[0])) if gates else "ungated"


def stage_of(cell, prefix):
    match = re.match(re.escape(prefix) + r"_[a-z]+_(.+)_\d+$", cell)
    return match.group(1) if match else "unnamed"


# SCAN HOPS
# Each scan data pin is walked back through buffers and hold cells to the register or port that
# drives it. The hold cells met on the way belong to that hop.
def scan_hops(design, hold_cells):
    hops = []
    for instance, (master, pins) in design.instances.items():
        if "SCD" not in pins or not REGISTER.search(master):
            continue
        net = design.pin_net(instance, "SCD")
        cells = []
        source = None
        for _ in range(64):
            driver = design.drivers.get(net)
            if driver is None:
                source = ("undriven", net)
                break
            name, pin = driver
            if name == "PORT":
                source = ("port", pin)
                break
            if name in hold_cells:
                cells.append(name)
            through, _ = structure.through(design, name)
            if through is None:
                kind = "register" if REGISTER.search(design.master(name)) else "logic"
                source = (kind, name)
                break
            net = design.pin_net(name, "A")
        if source is None:
            raise Unreadable(f"scan data path of {instance} does not end")
        hops.append({"to": instance, "from": source, "cells": cells})
    return hops


def read_latency(path):
    latency = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                if line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4:
                    raise Unreadable(f"{path} line {number} unreadable: '{line.strip()[:60]}'")
                latency[words[0]] = (float(words[2]), float(words[3]))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not latency:
        raise Unreadable(f"{path} holds no register")
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--latency", help="clock arrival of each register, from hold_latency.tcl")
    parser.add_argument("--hold-prefix", default="hold", help="the name that hold repair gives its cells")
    parser.add_argument("--groups", type=int, default=12, help="register group pairs listed")
    arguments = parser.parse_args()

    try:
        design = structure.Netlist(arguments.netlist)
        latency = read_latency(arguments.latency) if arguments.latency else None
        named = re.compile(r"^" + re.escape(arguments.hold_prefix) + r"[_0-9]")
        hold_cells = {name for name, (master, _) in design.instances.items()
                      if DELAY_CELL.search(master) or named.match(name)}
        hops = scan_hops(design, hold_cells)
        cache = {}
        clocks = {}
        for hop in hops:
            for end in (hop["to"], hop["from"][1] if hop["from"][0] == "register" else None):
                if end is not None and end not in clocks:
                    clocks[end] = clock_path(design, end, cache)
    except (OSError, structure.NetlistError, Unreadable) as error:
        print(f"hold hops: {error} FAIL")
        return 1

    # HOP KINDS
    kinds = collections.defaultdict(lambda: {"hops": 0, "repaired": 0, "cells": set(), "skew": []})
    pairs = collections.defaultdict(lambda: {"hops": 0, "cells": set(), "skew": []})
    claimed = collections.Counter()
    for hop in hops:
        root, gates = clocks[hop["to"]]
        target = gate_class(gates)
        skew = None
        if hop["from"][0] != "register":
            kind = f"{root} {hop['from'][0]} -> {target}"
            origin = hop["from"][0]
        else:
            source_root, source_gates = clocks[hop["from"][1]]
            source = gate_class(source_gates)
            if source_root != root:
                kind = f"{source_root} {source} -> {root} {target}"
            elif source != "ungated" and target != "ungated":
                relation = "same gate" if source_gates[:1] == gates[:1] else "another gate"
                kind = f"{root} {source} -> {target}, {relation}"
            else:
                kind = f"{root} {source} -> {target}"
            origin = f"{group_of(hop['from'][1])} ({gate_label(source_gates)})"
            if latency and hop["from"][1] in latency and hop["to"] in latency:
                skew = latency[hop["to"]][1] - latency[hop["from"][1]][0]
                kinds[kind]["skew"].append(skew)
        entry = kinds[kind]
        entry["hops"] += 1
        entry["repaired"] += 1 if hop["cells"] else 0
        entry["cells"].update(hop["cells"])
        claimed.update(set(hop["cells"]))
        pair = pairs[(origin, f"{group_of(hop['to'])} ({gate_label(gates)})")]
        pair["hops"] += 1
        pair["cells"].update(hop["cells"])
        if skew is not None:
            pair["skew"].append(skew)

    # REPORT
    scan_named = sum(1 for name in hold_cells if re.match(re.escape(arguments.hold_prefix) + r"_scan_", name))
    shared = sum(1 for count in claimed.values() if count > 1)
    total = len(claimed)
    print(f"hold hops {arguments.netlist}: {len(hops)} scan hops, {total} hold cells on them "
          f"({scan_named} named scan by the flow, {shared} shared between hops)")
    stages = sorted({stage_of(cell, arguments.hold_prefix) for cell in claimed})
    header = f"{'hop kind':<58} {'hops':>6} {'repaired':>8} {'cells':>6} " + " ".join(f"{stage:>13}" for stage in stages)
    if latency:
        header += f" {'capture - launch ns':>20}"
    print(header)
    for kind, entry in sorted(kinds.items(), key=lambda item: (-len(item[1]["cells"]), item[0])):
        by_stage = collections.Counter(stage_of(cell, arguments.hold_prefix) for cell in entry["cells"])
        line = f"{kind:<58} {entry['hops']:>6} {entry['repaired']:>8} {len(entry['cells']):>6} " + \
            " ".join(f"{by_stage[stage]:>13}" for stage in stages)
        if latency and entry["skew"]:
            skew = entry["skew"]
            line += f" {sum(skew) / len(skew):>8.3f} ({min(skew):.3f} to {max(skew):.3f})"
        print(line)
    print(f"register groups with the most hold cells on their hops")
    ranked = sorted(pairs.items(), key=lambda item: -len(item[1]["cells"]))
    for (origin, target), pair in ranked[:arguments.groups]:
        if not pair["cells"]:
            break
        skew = pair["skew"]
        spread = f", capture - launch {sum(skew) / len(skew):.3f} ns" if skew else ""
        print(f"  {origin} -> {target}: {pair['hops']} hops, {len(pair['cells'])} cells{spread}")
    print(f"hold hops {total} scan hold cells REPORTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
