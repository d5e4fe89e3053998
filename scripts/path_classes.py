#!/usr/bin/env python3
"""Sorts the endpoints of scripts/path_classes.tcl into path classes and prints each class's worst
slack, its count below a threshold and its worst path."""
import argparse
import re
import sys

# The first class whose pattern fits "start end launch capture" takes the path.
CLASSES = [
    ("register clock gate enable", r" \S*u_\w*(load|word)_gate[./]u_cell/GATE "),
    ("ports", r"^(in_|res_|reg_|scan_|RST_)\S* |\S+ (in_|res_|reg_|scan_)\S* "),
    ("sram read (falling edge)", r"u_macro/dout"),
    ("sram address and write", r" \S*u_macro/"),
    ("macro clock gate enable", r" \S*u_clk[01]_gate[./]u_cell/GATE "),
    ("core/host crossing", r" (CK_CORE CK_HOST|CK_HOST CK_CORE)$"),
    ("inside CK_HOST", r" CK_HOST CK_HOST$"),
    ("CK_SMP", r" CK_SMP \S+$|CK_SMP$"),
    ("lane products", r"gen_lane\S*product"),
    ("lane accumulators", r"gen_lane\S*accumulator"),
    ("lane shadows", r"gen_lane\S*shadow"),
    ("correlator control", r"^\S*u_correlator"),
    ("detector", r"^\S*u_detector"),
    ("peak unit", r"^\S*u_peak"),
    ("segment buffer", r"^\S*u_segbuf"),
    ("other", r""),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.2, help="count endpoints under this slack")
    arguments = parser.parse_args()
    worst = {}
    counts = {}
    total = 0
    with open(arguments.report) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{arguments.report}:{number}: unread line FAIL")
            slack = float(fields[0])
            key = " ".join(fields[1:])
            name = next(name for name, pattern in CLASSES if re.search(pattern, key))
            total += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, fields[1], fields[2])
            if slack < arguments.below:
                counts[name] = counts.get(name, 0) + 1
    if total == 0:
        sys.exit(f"{arguments.report}: no paths FAIL")
    print(f"{'class':26} {'worst':>8} {'below %.2f' % arguments.below:>11}  worst path")
    for name, _ in CLASSES:
        if name in worst:
            slack, start, end = worst[name]
            print(f"{name:26} {slack:+8.3f} {counts.get(name, 0):11d}  {start} -> {end}")


if __name__ == "__main__":
    main()
