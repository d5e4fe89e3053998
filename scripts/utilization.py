#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure

TARGET = 45.0                         # percent of the core, standard cells and macros
TOLERANCE = 2.0                       # percentage points allowed at the floorplan
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode)_\d+$")
ROW_HEIGHT = 2.72


def measure(def_path, masters):
    with open(def_path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))

    # CORE FROM ROWS
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no rows")
    x0 = min(int(row[1]) for row in rows) / scale
    y0 = min(int(row[2]) for row in rows) / scale
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale
    y1 = max(int(row[2]) / scale + ROW_HEIGHT for row in rows)
    core = (x1 - x0) * (y1 - y0)

    # COMPONENTS
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise ValueError(f"{len(entries)} components read, the section declares {section.group(1)}")
    cells = 0.0
    macros = 0.0
    for name, master in entries:
        if master not in masters:
            raise ValueError(f"{name}: cell {master} is in no LEF")
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macros += width * height
        elif not PHYSICAL.search(master) and "SPACER" not in masters[master]["class"]:
            cells += width * height
    return core, cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", action="store_true", help="hold the figure to the plan")
    parser.add_argument("--target", type=float, default=TARGET, help="percent of the core at the floorplan")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="percentage points either side")
    arguments = parser.parse_args()

    stage = os.path.splitext(os.path.basename(arguments.def_file))[0]
    try:
        core, cells, macros = measure(arguments.def_file, structure.read_lef())
    except (OSError, ValueError) as error:
        print(f"utilization {stage} could not be measured: {error} FAIL")
        return 1
    share = 100.0 * (cells + macros) / core
    line = (f"utilization {stage} {share:.1f} % (standard cells {cells:.0f} um2, macros {macros:.0f} um2, "
            f"core {core:.0f} um2)")
    if not arguments.floorplan:
        print(f"{line} REPORTED")
        return 0
    target = f"target {arguments.target:.1f} +- {arguments.tolerance:.1f}"
    if abs(share - arguments.target) <= arguments.tolerance:
        print(f"{line} {target} PASS")
        return 0
    print(f"{line} {target} FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
