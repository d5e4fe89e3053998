#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
UTILIZATION = (0.45, 0.06)            # cells and macros over the core, and the allowed distance
NORTH_CHANNEL = 70.0
MACRO_GAP = 60.0
END_CHANNEL = 60.0
CORRIDOR = (650.0, 800.0)
SOUTH_CHANNEL = 40.0
DRIVER_DISTANCE = 20.0                # address inverter to its macro
ROW_HEIGHT = 2.72
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
PIN_LAYERS = {"met2", "met3", "met4"}
SEGMENT_MACROS = ["u_segbuf.u_ref0", "u_segbuf.u_ref1", "u_segbuf.u_ref2",
                  "u_segbuf.u_meas0", "u_segbuf.u_meas1", "u_segbuf.u_meas2"]
TABLE_MACROS = ["u_peak.u_table0", "u_peak.u_table1"]
MIRRORED = "FS"                       # mirrored about the x axis: port 0 faces north
CHAIN_CLOCKS = {0: "CK_SMP", 1: "CK_HOST", 2: "CK_CORE", 3: "CK_CORE", 4: "CK_CORE",
                5: "CK_CORE", 6: "CK_CORE", 7: "CK_CORE"}
NORTH_PINS = r"in_.*|CK_SMP|RST_SMP_N|scan_(in|out)\[0\]"
SOUTH_PINS = r"res_.*|reg_.*|CK_CORE|CK_HOST|RST_CORE_N|RST_HOST_N|scan_(in|out)\[[1-7]\]|scan_en|test_mode"

# TARGETS OF THE COMPACT OUTLINE
# Two rows of four macros, west to east, with a corridor in the middle of each. The third segment
# pair stays unmirrored, so that its read port faces the correlator between the rows.
COMPACT_UTILIZATION = (0.59, 0.61)
COMPACT_NORTH_ROW = [("u_segbuf.u_ref0", "FS"), ("u_segbuf.u_ref1", "FS"),
                     ("u_segbuf.u_meas0", "FS"), ("u_segbuf.u_meas1", "FS")]
COMPACT_SOUTH_ROW = [("u_segbuf.u_ref2", "N"), ("u_peak.u_table0", "FS"),
                     ("u_peak.u_table1", "FS"), ("u_segbuf.u_meas2", "N")]
COMPACT_CORRIDOR = (350.0, 450.0)
COMPACT_BAND = 350.0                  # between the rows
CORRIDOR_CENTRE_SITES = 2
SITE_WIDTH = 0.46
ORIENT_PORT = {"FS": 0, "N": 1}       # port whose pins face north
FLOORPLAN_SCRIPTS = {"strip": "floorplan.tcl", "compact": "compact_floorplan.tcl"}

failures = []


def fail(message):
    failures.append(message)


# LEF VIEWS
def read_lef(path, cells):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# DEF LAYOUT
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|REGIONS|GROUPS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def plain(name):
    return name.replace("\\", "")


# MACRO ROWS
def find_macro(components, cells, plan_name):
    pattern = re.compile("^" + plan_name.replace(".", "[./]") + "[./]")
    found = [c for n, c in components.items() if pattern.match(n) and cells[c["master"]]["class"].startswith("BLOCK")]
    if len(found) != 1:
        fail(f"{plan_name}: {len(found)} macros found")
        return None
    return found[0]


def soft_blockages(parts, scale):
    soft = []
    for entry in parts.get("BLOCKAGES", []):
        if "PLACEMENT" in entry and "SOFT" in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                soft.append([int(v) / scale for v in box])
    return soft


def strip_macros(components, cells, core, parts, scale):
    segment = [find_macro(components, cells, n) for n in SEGMENT_MACROS]
    table = [find_macro(components, cells, n) for n in TABLE_MACROS]
    if None in segment or None in table:
        return False
    centre_x = (core[0] + core[2]) / 2
    for name, item in zip(SEGMENT_MACROS + TABLE_MACROS, segment + table):
        if item["orient"] != MIRRORED:
            fail(f"{name} has orientation {item['orient']}, not {MIRRORED} with port 0 north")
        if item["raw"][0] % 5 or item["raw"][1] % 5:
            fail(f"{name} is off the manufacturing grid")
        if item["box"][0] < core[0] or item["box"][2] > core[2] or item["box"][1] < core[1] or item["box"][3] > core[3]:
            fail(f"{name} lies outside the core")

    for name, item in zip(SEGMENT_MACROS, segment):
        if core[3] - item["box"][3] < NORTH_CHANNEL - 0.01:
            fail(f"{name}: north channel {core[3] - item['box'][3]:.1f} um, under {NORTH_CHANNEL}")
        west = "ref" in name
        if west != (item["box"][2] <= centre_x):
            fail(f"{name} is in the wrong half of the strip")
    for group in (segment[:3], segment[3:]):
        ordered = sorted(group, key=lambda item: item["box"][0])
        for left, right in zip(ordered, ordered[1:]):
            if right["box"][0] - left["box"][2] < MACRO_GAP - 0.01:
                fail(f"gap of {right['box'][0] - left['box'][2]:.1f} um between segment macros")
    row = sorted(segment, key=lambda item: item["box"][0])
    if row[0]["box"][0] - core[0] < END_CHANNEL - 0.01 or core[2] - row[-1]["box"][2] < END_CHANNEL - 0.01:
        fail("a row end channel is under 60 um")
    corridor = segment[3]["box"][0] - segment[2]["box"][2]
    if not CORRIDOR[0] <= corridor <= CORRIDOR[1]:
        fail(f"corridor of {corridor:.1f} um")
    for name, item in zip(TABLE_MACROS, table):
        if item["box"][1] - core[1] < SOUTH_CHANNEL - 0.01:
            fail(f"{name}: south channel {item['box'][1] - core[1]:.1f} um, under {SOUTH_CHANNEL}")
        if item["box"][3] > (core[1] + core[3]) / 2:
            fail(f"{name} is not near the south edge")
    if not table[0]["box"][2] <= centre_x <= table[1]["box"][0]:
        fail("the table macros do not stand either side of the centre")

    # CHANNEL BLOCKAGES
    soft = soft_blockages(parts, scale)
    for group in (segment[:3], segment[3:]):
        ordered = sorted(group, key=lambda item: item["box"][0])
        for left, right in zip(ordered, ordered[1:]):
            middle = ((left["box"][2] + right["box"][0]) / 2, (left["box"][1] + left["box"][3]) / 2)
            if not any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in soft):
                fail(f"no soft blockage in the channel at x {middle[0]:.0f} um")
    return True


# A region counts as kept free when the soft blockages cover all of it. The edges of the blockages
# that cross it cut it into cells, and each cell's middle must lie in one of them.
def covered(region, boxes):
    x0, y0, x1, y1 = region
    crossing = [b for b in boxes if b[0] < x1 and b[2] > x0 and b[1] < y1 and b[3] > y0]
    xs = sorted({x0, x1} | {min(max(v, x0), x1) for b in crossing for v in (b[0], b[2])})
    ys = sorted({y0, y1} | {min(max(v, y0), y1) for b in crossing for v in (b[1], b[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left < 0.001 or top - bottom < 0.001:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in crossing):
                return False
    return True


def compact_macros(components, cells, core, parts, scale):
    plan = {"north": COMPACT_NORTH_ROW, "south": COMPACT_SOUTH_ROW}
    rows = {side: [find_macro(components, cells, name) for name, _ in row] for side, row in plan.items()}
    if any(None in row for row in rows.values()):
        return False
    for side in plan:
        for (name, orient), item in zip(plan[side], rows[side]):
            if item["orient"] != orient:
                fail(f"{name} has orientation {item['orient']}, not {orient} with port {ORIENT_PORT[orient]} north")
            if item["raw"][0] % 5 or item["raw"][1] % 5:
                fail(f"{name} is off the manufacturing grid")
            if item["box"][0] < core[0] or item["box"][2] > core[2] or item["box"][1] < core[1] or item["box"][3] > core[3]:
                fail(f"{name} lies outside the core")

    # ORDER, GAPS, END CHANNELS AND CORRIDORS
    centre_x = (core[0] + core[2]) / 2
    for side in plan:
        names = [name for name, _ in plan[side]]
        boxes = [item["box"] for item in rows[side]]
        if len({box[1] for box in boxes}) != 1:
            fail(f"the {side} row's macros stand at {len({box[1] for box in boxes})} heights")
        for index in range(3):
            space = boxes[index + 1][0] - boxes[index][2]
            if space < 0:
                fail(f"{names[index + 1]} does not stand east of {names[index]}")
            elif index != 1 and space < MACRO_GAP - 0.01:
                fail(f"{side} row: gap of {space:.1f} um between {names[index]} and {names[index + 1]}, under {MACRO_GAP}")
        for end, width in (("west", boxes[0][0] - core[0]), ("east", core[2] - boxes[3][2])):
            if width < END_CHANNEL - 0.01:
                fail(f"{side} row: {end} end channel {width:.1f} um, under {END_CHANNEL}")
        corridor = boxes[2][0] - boxes[1][2]
        offset = (boxes[1][2] + boxes[2][0]) / 2 - centre_x
        print(f"{side} corridor {corridor:.1f} um, its centre {abs(offset):.2f} um {'east' if offset >= 0 else 'west'} "
              f"of the core's")
        if not COMPACT_CORRIDOR[0] <= corridor <= COMPACT_CORRIDOR[1]:
            fail(f"{side} corridor of {corridor:.1f} um, not {COMPACT_CORRIDOR[0]:.0f} to {COMPACT_CORRIDOR[1]:.0f} um")
        if abs(offset) > CORRIDOR_CENTRE_SITES * SITE_WIDTH + 0.001:
            fail(f"{side} corridor centred {offset:+.2f} um from the core's centre, beyond {CORRIDOR_CENTRE_SITES} sites")

    # CHANNELS AND BAND
    north = [item["box"] for item in rows["north"]]
    south = [item["box"] for item in rows["south"]]
    for (name, _), box in zip(plan["north"], north):
        if core[3] - box[3] < NORTH_CHANNEL - 0.01:
            fail(f"{name}: north channel {core[3] - box[3]:.1f} um, under {NORTH_CHANNEL}")
    for (name, _), box in zip(plan["south"], south):
        if box[1] - core[1] < SOUTH_CHANNEL - 0.01:
            fail(f"{name}: south channel {box[1] - core[1]:.1f} um, under {SOUTH_CHANNEL}")
    band = min(box[1] for box in north) - max(box[3] for box in south)
    if band < COMPACT_BAND - 0.01:
        fail(f"band of {band:.1f} um between the macro rows, under {COMPACT_BAND}")
    print(f"macro rows at y {north[0][1]:.2f} and {south[0][1]:.2f} um, band {band:.1f} um between them")

    # CHANNEL BLOCKAGES
    soft = soft_blockages(parts, scale)
    regions = []
    for side, boxes in (("north", north), ("south", south)):
        y0, y1 = boxes[0][1], boxes[0][3]
        regions.append((f"{side} row west end channel", (core[0], y0, boxes[0][0], y1)))
        regions.append((f"{side} row east end channel", (boxes[3][2], y0, core[2], y1)))
        for index in (0, 2):
            left, right = boxes[index], boxes[index + 1]
            regions.append((f"{side} row gap at x {left[2]:.0f} um", (left[2], y0, right[0], y1)))
            if side == "north":
                regions.append((f"north channel at x {left[0]:.0f} to {right[2]:.0f} um",
                                (left[0], y1, right[2], core[3])))
            else:
                regions.append((f"south channel at x {left[0]:.0f} to {right[2]:.0f} um",
                                (left[0], core[1], right[2], y0)))
    for label, region in regions:
        if region[2] - region[0] > 0.001 and region[3] - region[1] > 0.001 and not covered(region, soft):
            fail(f"no soft blockage over all of the {label}")
    return True


# AGAINST A RELEASED LAYOUT
def macro_places(text):
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (sky130_sram_\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             text, re.M):
        name, _, x, y, orient = match.groups()
        places[plain(name)] = (int(x), int(y), orient)
    return places


def straps(text):
    found = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        return found
    for entry in special.group(1).split(";"):
        net = re.search(r"^\s*- (\S+)", entry, re.M)
        if not net:
            continue
        for layer, x0, y0, x1, y1 in re.findall(r"(met[45]) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                entry):
            if layer == "met4" and x0 == x1:
                found.setdefault((net.group(1), layer), set()).add(int(x0))
            elif layer == "met5" and y0 == y1:
                found.setdefault((net.group(1), layer), set()).add(int(y0))
    return found


def pitch_and_offset(places, scale):
    ordered = sorted(places)
    steps = {b - a for a, b in zip(ordered, ordered[1:])}
    return (min(steps) / scale if steps else 0.0), ordered[0] / scale


# A reference is a released DEF or the table that --write-reference makes of one.
def write_reference(text, path, source):
    with open(path, "w") as table:
        table.write(f"# Macro places and met4 and met5 straps of {source}, in DEF units,\n")
        table.write("# written by scripts/check_floorplan.py --write-reference\n")
        for name, (x, y, orient) in sorted(macro_places(text).items()):
            table.write(f"macro {name} {x} {y} {orient}\n")
        for (net, layer), places in sorted(straps(text).items()):
            table.write(f"strap {net} {layer} {' '.join(str(v) for v in sorted(places))}\n")


def read_reference(path):
    text = open(path).read()
    if re.search(r"^DESIGN ", text, re.M):
        return macro_places(text), straps(text)
    places, found = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 5:
            places[words[1]] = (int(words[2]), int(words[3]), words[4])
        elif words[0] == "strap" and len(words) > 3:
            found[(words[1], words[2])] = {int(v) for v in words[3:]}
        else:
            fail(f"{path}:{number}: unread reference line")
    return places, found


def compare_reference(text, reference_path, scale):
    reference_places, reference_straps = read_reference(reference_path)
    ours, theirs = macro_places(text), reference_places
    if not theirs:
        fail(f"no macros in the reference {reference_path}")
    for name in sorted(set(ours) | set(theirs)):
        if ours.get(name) != theirs.get(name):
            fail(f"macro {name} at {ours.get(name)}, the reference has {theirs.get(name)}")
    print(f"macros against the reference: {len(theirs)} compared")
    ours, theirs = straps(text), reference_straps
    if not theirs:
        fail(f"no met4 or met5 straps in the reference {reference_path}")
    for key in sorted(set(ours) | set(theirs)):
        net, layer = key
        if ours.get(key) != theirs.get(key):
            moved = sorted(ours.get(key, set()) ^ theirs.get(key, set()))
            fail(f"{layer} straps of {net} differ from the reference at {[v / scale for v in moved[:4]]}")
        else:
            pitch, offset = pitch_and_offset(theirs[key], scale)
            print(f"{layer} straps of {net}: {len(theirs[key])}, pitch {pitch:.2f} um, first at {offset:.2f} um, "
                  f"as in the reference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--plan", choices=sorted(FLOORPLAN_SCRIPTS), default="strip")
    parser.add_argument("--reference", help="released DEF, or its table, whose macro places and straps must be kept")
    parser.add_argument("--write-reference", help="write the table of --def's macro places and straps and stop")
    args = parser.parse_args()
    if args.write_reference:
        write_reference(open(args.def_file).read(), args.write_reference, args.def_file)
        print(f"wrote {args.write_reference}")
        sys.exit(0)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
                        os.path.join(kit, "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
    cells = {}
    for lef in lefs:
        read_lef(lef, cells)

    # FLOW SETTINGS
    settings = open(os.path.join(args.flow, "settings.tcl")).read()
    settings += open(os.path.join(args.flow, FLOORPLAN_SCRIPTS[args.plan])).read()
    values = dict(re.findall(r"^\s*set (\w+) (\S+)\s*$", settings, re.M))
    for name in ("signal_layers", "clock_layers"):
        top = int(values.get(name, "met9").split("-")[-1].replace("met", ""))
        if top > 4:
            fail(f"flow setting {name} = {values.get(name)} reaches above met4")
    least_utilization = COMPACT_UTILIZATION[0] if args.plan == "compact" else UTILIZATION[0]
    for name, target in (("utilization", least_utilization), ("north_channel", NORTH_CHANNEL),
                         ("macro_gap", MACRO_GAP), ("south_channel", SOUTH_CHANNEL),
                         ("end_channel_least", END_CHANNEL)):
        if name not in values or float(values[name]) < target:
            fail(f"flow setting {name} = {values.get(name)} is below the target {target}")
    if args.plan == "compact" and float(values.get("utilization", 0)) > COMPACT_UTILIZATION[1]:
        fail(f"flow setting utilization = {values['utilization']} is above the target {COMPACT_UTILIZATION[1]}")

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    # CORE FROM ROWS
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    core = [min(float(r[0]) for r in rows) / scale, min(float(r[1]) for r in rows) / scale,
            max(float(r[0]) + int(r[2]) * float(r[4]) for r in rows) / scale,
            max(float(r[1]) / scale + ROW_HEIGHT for r in rows)]

    # COMPONENTS
    components = {}
    for entry in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match:
            fail(f"unplaced component: {entry.split()[1]}")
            continue
        name, master, x, y, orient = match.groups()
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        components[plain(name)] = {"master": master, "box": (x0, y0, x0 + width, y0 + height),
                                   "orient": orient, "raw": (int(x), int(y))}

    # UTILIZATION
    area = 0.0
    for item in components.values():
        if "WELLTAP" in cells[item["master"]]["class"]:
            continue
        box = item["box"]
        area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, utilization {100 * utilization:.1f}%")
    if args.plan == "compact":
        if not COMPACT_UTILIZATION[0] <= utilization <= COMPACT_UTILIZATION[1]:
            fail(f"utilization {100 * utilization:.1f}% is outside {100 * COMPACT_UTILIZATION[0]:.0f} to "
                 f"{100 * COMPACT_UTILIZATION[1]:.0f}%")
    elif abs(utilization - UTILIZATION[0]) > UTILIZATION[1]:
        fail(f"utilization {100 * utilization:.1f}% is not near {100 * UTILIZATION[0]:.0f}%")

    if args.reference:
        compare_reference(text, args.reference, scale)

    # MACROS
    if args.plan == "compact":
        placed = compact_macros(components, cells, core, parts, scale)
    else:
        placed = strip_macros(components, cells, core, parts, scale)
    if not placed:
        return

    # PIN SIDES
    nets = {}
    for entry in parts.get("NETS", []):
        name = plain(entry.split()[1])
        nets[name] = [(plain(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", entry)]
    pins = {}
    for entry in parts.get("PINS", []):
        name = plain(entry.split()[1])
        layers = set(re.findall(r"LAYER (\w+)", entry))
        places = re.findall(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if not places:
            fail(f"pin {name} is not placed")
            continue
        sides = set()
        for x, y in places:
            x, y = int(x) / scale, int(y) / scale
            distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
            sides.add(min(distances, key=distances.get))
        pins[name] = sides
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            if sides != {"west", "east"} or layers != {"met5"}:
                fail(f"supply pin {name} on {sorted(sides)} {sorted(layers)}, not met5 at the west and east edges")
            continue
        if not layers <= PIN_LAYERS:
            fail(f"pin {name} on {sorted(layers)}")
        if re.fullmatch(NORTH_PINS, name):
            expected = "north"
        elif re.fullmatch(SOUTH_PINS, name):
            expected = "south"
        else:
            fail(f"pin {name} has no side in the plan")
            continue
        if sides != {expected}:
            fail(f"pin {name} on the {'/'.join(sorted(sides))} edge, not {expected}")
    if re.search(r"\+ (ROUTED|FIXED|COVER) met5", text.split("\nNETS")[-1]):
        fail("a signal net is routed on met5")

    # ADDRESS DRIVERS
    drivers = [n for n in components if re.search(r"[./]gen_addr\[\d+\][./]u_addr[01]_inv$", n)]
    if len(drivers) != 8 * 18:
        fail(f"{len(drivers)} address inverters, not 144")
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    for name in drivers:
        loads = [c for c, p in nets.get(net_of.get((name, "Y"), ""), []) if c in components
                 and cells[components[c]["master"]]["class"].startswith("BLOCK")]
        if not loads:
            fail(f"{name} drives no macro")
            continue
        a, b = components[name]["box"], components[loads[0]]["box"]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0.0)
        if gap > DRIVER_DISTANCE:
            fail(f"{name} stands {gap:.1f} um from its macro")

    # SCAN CHAINS
    def direction(component, pin):
        return cells[components[component]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN" or (component in components and direction(component, pin) == "OUTPUT"):
                return component, pin
        return None

    def clock_of(flop):
        net = net_of.get((flop, "CLK")) or net_of.get((flop, "CLK_N"))
        for _ in range(16):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [p for p in ("CLK", "A") if (source[0], p) in net_of]
            if not inputs:
                return None
            net = net_of[(source[0], inputs[0])]
        return None

    def follow(net):
        found = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in nets.get(net, []):
                if component == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((component, pin))
                elif component in components and re.search(r"__(buf|clkbuf|inv|clkinv)_", components[component]["master"]) \
                        and direction(component, pin) == "INPUT":
                    for out in ("X", "Y"):
                        if (component, out) in net_of:
                            todo.append(net_of[(component, out)])
        return found

    flops = [n for n, c in components.items() if "SCD" in cells[c["master"]]["pins"]]
    # A spare flop of the base layer stays out of the chains: named so, with its data and reset on a
    # tie cell and its output open.
    def tied_spare(name):
        if not name.startswith("spare_"):
            return False
        for pin in ("D", "RESET_B"):
            source = driver(net_of[(name, pin)]) if (name, pin) in net_of else None
            if source is None or source[0] == "PIN" or "__conb_" not in components[source[0]]["master"]:
                return False
        output = net_of.get((name, "Q"))
        return output is None or len(nets.get(output, [])) == 1

    plain_flops = [n for n, c in components.items()
                   if re.search(r"__e?df[a-z]+_\d+$", c["master"]) and not tied_spare(n)]
    spare_flops = [n for n, c in components.items() if re.search(r"__e?df[a-z]+_\d+$", c["master"]) and tied_spare(n)]
    if spare_flops:
        print(f"spare flops with tied inputs, out of the chains: {len(spare_flops)}")
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
    chained = set()
    for chain, clock in CHAIN_CLOCKS.items():
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            found = follow(net)
            if len(found) != 1:
                fail(f"chain {chain} splits or stops after {len(members)} flops")
                break
            if found[0][0] == "PIN":
                if found[0][1] != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {found[0][1]}")
                break
            flop = found[0][0]
            if flop in chained or len(members) > len(flops):
                fail(f"chain {chain} loops at {flop}")
                break
            members.append(flop)
            chained.add(flop)
            net = net_of.get((flop, "Q"))
        clocks = {clock_of(flop) for flop in members}
        print(f"scan chain {chain}: {len(members)} flops on {', '.join(sorted(str(c) for c in clocks))}")
        if not members:
            fail(f"chain {chain} is empty")
        elif clocks != {clock}:
            fail(f"chain {chain} has flops on {sorted(str(c) for c in clocks)}, not only {clock}")
        elif re.search(r"[./]stage1(\[\d+\])?[^./]*$", members[-1]):
            fail(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
    if len(chained) != len(flops):
        fail(f"{len(flops) - len(chained)} scan flops are on no chain")


if __name__ == "__main__":
    main()
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("floorplan check passed")
