#!/usr/bin/env python3
"""Counts the cells and cell area of a placed or routed DEF by unit."""
import argparse
import re
import sys

UNITS = ["u_input.u_fifo", "u_input", "u_detector", "u_segbuf", "u_correlator.gen_lane", "u_correlator", "u_peak",
         "u_result", "u_regs", "u_rst_core", "u_rst_host", "u_rst_smp"]
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$|^sky130_fd_sc_hd__(fill|tap|decap)")
CLOCK = re.compile(r"^(clkbuf_|clock_|cts_|clkload)")
SPARE = re.compile(r"^spare_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s")


def fail(message):
    sys.exit(f"unit area: {message} FAIL")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if fields[:1] == ["MACRO"]:
                        macro = fields[1]
                    elif fields[:1] == ["SIZE"] and macro:
                        sizes[macro] = float(fields[1]) * float(fields[3])
        except OSError as error:
            fail(f"{path}: {error.strerror}")
    return sizes


def unit_of(name):
    dotted = name.replace("\\", "").replace("/", ".")
    for unit in UNITS:
        if dotted.startswith(unit + ".") or dotted.startswith(unit + "["):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    counts = {}
    areas = {}
    inside = False
    ended = False
    try:
        with open(arguments.def_file) as design:
            for line in design:
                text = line.strip()
                if text.startswith("COMPONENTS"):
                    inside = True
                    continue
                if text.startswith("END COMPONENTS"):
                    ended = True
                    break
                if not inside or not text.startswith("-"):
                    continue
                match = COMPONENT.match(text)
                if not match:
                    fail(f"unread component line '{text[:60]}'")
                name, cell = match.groups()
                if cell not in sizes:
                    fail(f"cell {cell} of {name} has no size in the LEFs")
                if cell.startswith("sky130_sram"):
                    kind = "macros"
                elif PHYSICAL.search(cell):
                    kind = "fill, tap, decap and diodes"
                elif SPARE.match(name):
                    kind = "spare cells"
                elif CLOCK.match(name):
                    kind = "clock tree"
                else:
                    kind = unit_of(name)
                counts[kind] = counts.get(kind, 0) + 1
                areas[kind] = areas.get(kind, 0.0) + sizes[cell]
    except OSError as error:
        fail(f"{arguments.def_file}: {error.strerror}")
    if not ended:
        fail(f"{arguments.def_file} has no END COMPONENTS")
    order = UNITS + ["top", "clock tree", "spare cells", "fill, tap, decap and diodes", "macros"]
    logic = sum(areas[k] for k in areas if k not in ("fill, tap, decap and diodes", "macros"))
    print(f"{'unit':30} {'cells':>7} {'area um2':>11}")
    for kind in order:
        if kind in counts:
            print(f"{kind:30} {counts[kind]:7d} {areas[kind]:11.1f}")
    print(f"{'standard cells without fill':30} {sum(counts[k] for k in counts if k not in ('fill, tap, decap and diodes', 'macros')):7d} {logic:11.1f}")


if __name__ == "__main__":
    main()
