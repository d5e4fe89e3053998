import argparse
import filecmp
import json
import pathlib
import re
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "gating"))
sys.dont_write_bytecode = True

from unit_copies import (  # noqa: E402
    CELLS,
    NARROWINGS,
    PORT,
    box_lines,
    box_texts,
    edited,
    fail,
    narrowed,
    other_clock_lines,
    renamed,
    same_in_both,
)

UNITS = HERE / "units.toml"
TEMPLATE = HERE / "pair_proof.sby"
MITER = HERE / "pair_miter.sv"
OPEN_GATE = HERE / "open_gate.sv"
GATE_INSTANCE = re.compile(r"^(\s*)rsc_clock_gate(\s+)(\w+)(\s*\()", flags=re.MULTILINE)

# PATCH CASES
# Changes to 4.0's copy of a unit, each with the keys of an entry that it sets. The first three
# take a mend of 4.0 back out of its copy and must end in a counterexample. The next must end
# in a counterexample: it names the signals that such a patch would change and leave unpaired, so
# the counterexample has to come from the outputs and macro pins. The others check the harness: a
# patch that gives an output a cycle later holds against 3.1's output delayed by a cycle, fails
# against it undelayed, and holds at depth 1 only with its invariant.
SLOT_FREE_LATER = [
    ["  logic       announce;\n", "  logic       announce;\n  logic       slot_free_early;\n"],
    ["      slot_free <= 1'b0;", "      slot_free_early <= 1'b0;\n      slot_free <= 1'b0;"],
    ["      slot_free <= announce;", "      slot_free_early <= announce;\n      slot_free <= slot_free_early;"],
]

PATCH_CASES = {
    "short-marker-untagged": {
        "unit": "rsc_input_port",
        "edits": [["    write_marker ? short_reference : (position == 8'd1),", "    (position == 8'd1) & ~write_marker,"]],
        "summary": "the marker of a reference of one or two beats is not tagged first, as in 3.1",
        # a credit granted from the free read side, a reference of one beat on it, and its word
        "depth": 12,
    },
    "short-marker-ignored": {
        "unit": "rsc_segment_buffer",
        "edits": [["bad_pair <= pair_bad | pair_short;", "bad_pair <= pair_bad;"],
                  ["owed <= owed + 4'(freed) + 4'(pair_short) - 4'(announce);", "owed <= owed + 4'(freed) - 4'(announce);"]],
        "summary": "a marker tagged first while no pair fills is dropped, as in 3.1",
        "depth": 4,
    },
    "take-in-any-pass": {
        "unit": "rsc_lag_correlator",
        "edits": [["if (pair_valid && cfg_enable && table_ready && peak_ready && take_open) begin",
                   "if (pair_valid && cfg_enable && table_ready && peak_ready) begin"]],
        "summary": "the next pair is taken in any pass of the running pair, as in 3.1",
        # a pair taken, preloaded and started, and the next pair valid in its first pass
        "depth": 30,
    },
    "owed-registered": {
        "unit": "rsc_segment_buffer",
        "edits": [["owed <= 4'(SLOTS) - occupied_next;", "owed <= 4'(SLOTS) - occupied;"]],
        "unpaired": ["owed", "announce"],
        "summary": "owed is loaded at a clear from the registered occupied, so a slot freed in the clear's "
                   "last cycle is never announced",
        # a pair opened after reset and discarded by a clear of one cycle, and the credits owed
        # after it: the count runs past the twelve slots under free inputs before it is announced
        "depth": 20,
    },
    "slot-free-later": {
        "unit": "rsc_segment_buffer",
        "edits": SLOT_FREE_LATER,
        "unpaired": ["slot_free_early"],
        "delay": 1,
        "delayed": ["slot_free"],
        "summary": "slot_free a cycle later through a new register, against 3.1's a cycle later",
        "depth": 3,
    },
    "slot-free-undelayed": {
        "unit": "rsc_segment_buffer",
        "edits": SLOT_FREE_LATER,
        "unpaired": ["slot_free_early"],
        "summary": "slot_free a cycle later through a new register, against 3.1's undelayed",
        "depth": 3,
    },
    "slot-free-invariant": {
        "unit": "rsc_segment_buffer",
        "edits": SLOT_FREE_LATER,
        "unpaired": ["slot_free_early"],
        "delay": 1,
        "delayed": ["slot_free"],
        "invariants": ["slot_free_later.sv"],
        "summary": "slot_free a cycle later through a new register, against 3.1's a cycle later, at depth 1",
        # Without the invariant the new register starts free, and the induction needs two steps.
        "depth": 1,
    },
}


def unit_entry(arguments):
    units = tomllib.loads(arguments.units.read_text())
    if arguments.unit not in units:
        fail(f"{arguments.unit} is not in {arguments.units.name}")
    return units[arguments.unit]


def module_span(text, module):
    found = re.search(rf"^module {module}\b.*?^endmodule\b", text, flags=re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"module {module} is not found")
    return found


def unit_file(texts, module, copy):
    for (name, owner), text in texts.items():
        if owner == copy and re.search(rf"^module {module}\b", text, flags=re.MULTILINE):
            return name
    fail(f"module {module} is in no file of the {copy} copy")


def edited_once(texts, copy, edits):
    for find, replace in edits:
        owners = [key for key, text in texts.items() if key[1] == copy and text.count(find) == 1]
        others = [key for key, text in texts.items() if key[1] == copy and text.count(find) > 1]
        if len(owners) != 1 or others:
            fail(f"'{find}' is not found exactly once in the {copy} copy")
        texts[owners[0]] = texts[owners[0]].replace(find, replace)


# COPIES
# Each file of the unit is read from the folder of each copy and written under module names with
# the copy's suffix. Shared files are read once, so they must be alike for both copies, and boxed
# modules become shells around boxes of their pins.
def unit_texts(entry, folders, new_files=()):
    texts = {}
    modules = []
    for name in entry["files"] + list(new_files):
        for copy, folder in folders.items():
            path = folder / name
            if name in new_files and copy != list(folders)[-1]:
                continue
            if not path.is_file():
                fail(f"{path} is missing")
            texts[(name, copy)] = path.read_text()
            modules += re.findall(r"^module (\w+)", texts[(name, copy)], flags=re.MULTILINE)
    return texts, sorted(set(modules), key=len, reverse=True)


def shared_files(entry, first, second, out):
    files = [same_in_both(name, first, second).absolute() for name in entry.get("shared", [])]
    boxes = []
    shells = []
    for name, clocks in entry.get("boxes", {}).items():
        module, box, shell = box_texts(same_in_both(name, first, second), clocks)
        boxes.append((out / f"{module}_pins.sv").absolute())
        boxes[-1].write_text(box)
        shells.append((out / f"{module}_shell.sv").absolute())
        shells[-1].write_text(shell)
    return files, boxes, shells


def write_copies(texts, modules, out):
    copies = []
    for (name, copy), text in texts.items():
        path = out / f"{pathlib.Path(name).stem}_{copy}.sv"
        path.write_text(renamed(text, modules, copy))
        copies.append(path.absolute())
    return copies


def proof_script(unit, entry, depth, names, sources, boxes, files, latch_check=False, unpaired=()):
    first, second = (f"{unit}_{name}" for name in names)
    clocks = [entry["clock"]] + entry.get("other_clocks", [])
    port_names = []
    if entry["clock"] != "clk":
        port_names.append(f"rename {entry['clock']} clk")
    if "reset" not in entry:
        port_names.append("add -input rst_n 1")
    elif entry["reset"] != "rst_n":
        port_names.append(f"rename {entry['reset']} rst_n")
    unpaired_registers = ""
    unpaired_file = ""
    if unpaired:
        wires = [f"unit_equiv/w:{name}_{end}" for name in unpaired for end in ("gold", "gate")]
        unpaired_registers = " " + " ".join(wires) + " %u" * (len(wires) - 1) + " %ci1 %d"
        unpaired_file = "\n[file unpaired.txt]\n" + "\n".join(unpaired) + "\n"
    return TEMPLATE.read_text().format(
        depth=depth,
        read_boxes=f"read_verilog -sv -lib {' '.join(path.name for path in boxes)}\n" if boxes else "",
        sources=" ".join(sources),
        first=first,
        second=second,
        clock=entry["clock"],
        latch_count=f"select -assert-min 1 {second}/t:$dlatch\n" if latch_check else "",
        clock_ports=" ".join(f"*/w:{clock}" for clock in clocks) + " %u" * (len(clocks) - 1),
        black_boxes=box_lines([path.stem.removesuffix("_pins") for path in boxes]),
        other_clocks=other_clock_lines(entry),
        new_inputs="".join(f"add -input {name} 1 {first}\n" for name in entry.get("new_inputs", [])),
        blacklist=" -blacklist unpaired.txt" if unpaired else "",
        unpaired_registers=unpaired_registers,
        port_names="\n".join(port_names),
        unpaired_file=unpaired_file,
        files="\n".join(str(path) for path in files),
    )


# UNGATED COPY
# Every clock gate of the unit's files is either opened or kept. An opened gate passes its clock
# in the ungated copy, and the load condition of each register behind it stays in the RTL. A kept
# gate is the only clock enable of its registers, so it stays in both copies. A gate that is
# neither stops the proof until the unit's entry names it.
def opened(texts, entry, key):
    opening = set(entry.get("open", []))
    keeping = set(entry.get("keep", []))
    if opening & keeping:
        fail(f"{', '.join(sorted(opening & keeping))} both opened and kept in {key}")
    found = set()
    for (name, copy), text in texts.items():
        for instance in GATE_INSTANCE.finditer(text):
            if instance.group(3) not in opening | keeping:
                fail(f"clock gate {instance.group(3)} of {name} is neither opened nor kept in {key}")
            found.add(instance.group(3))
    if (opening | keeping) - found:
        fail(f"{', '.join(sorted((opening | keeping) - found))} of {key} not found")
    if not opening:
        fail(f"{key} opens no gate")

    def open_gate(instance):
        if instance.group(3) not in opening:
            return instance.group(0)
        return f"{instance.group(1)}rsc_clock_gate_open{instance.group(2)}{instance.group(3)}{instance.group(4)}"

    for key_text in [key for key in texts if key[1] == "ungated"]:
        texts[key_text] = GATE_INSTANCE.sub(open_gate, texts[key_text])


def gates(arguments):
    entry = unit_entry(arguments)
    unit = entry.get("module", arguments.unit)
    arguments.out.mkdir(parents=True, exist_ok=True)
    files, boxes, shells = shared_files(entry, arguments.source, arguments.source, arguments.out)
    texts, modules = unit_texts(entry, {"ungated": arguments.source, "gated": arguments.source})
    if unit not in modules:
        fail(f"module {unit} is not in {', '.join(entry['files'])}")
    opened(texts, entry, arguments.unit)

    if arguments.narrow:
        case = NARROWINGS[arguments.narrow]
        if case["unit"] != arguments.unit:
            fail(f"{arguments.narrow} is a case of {case['unit']}")
        gated = {key: text for key, text in texts.items() if key[1] == "gated"}
        narrowed(gated, case)
        texts.update(gated)

    copies = write_copies(texts, modules, arguments.out)
    read_first = files + [OPEN_GATE.absolute()] + shells + [CELLS]
    sources = [path.name for path in read_first + copies]
    depth = NARROWINGS[arguments.narrow]["depth"] if arguments.narrow else entry["depth"]
    script = proof_script(unit, entry, depth, ("ungated", "gated"), sources, boxes,
                          boxes + read_first + copies + [MITER], latch_check=True)
    (arguments.out / "pair_proof.sby").write_text(script)
    if arguments.narrow:
        print(f"{unit}_gated: {arguments.narrow}, {NARROWINGS[arguments.narrow]['summary']}")
    else:
        print(f"{unit}_ungated and {unit}_gated: gates opened {', '.join(entry['open'])}, "
              f"kept {', '.join(entry.get('keep', [])) or 'none'}")


# DELAYED OUTPUTS
# For a patch that moves outputs by whole cycles, the reference copy gives those outputs through a
# line of registers on the unit's clock. A reset clears that history: in a reset cycle the output
# is the reference's own, and the line fills with it, as the patched unit's reset registers do.
def delayed(text, module, outputs, cycles, clock, reset):
    span = module_span(text, module)
    block = span.group(0)
    header = re.search(r"^\);[ \t]*$", block, flags=re.MULTILINE)
    if not header:
        fail(f"no end of the port list of {module}")
    ports = {}
    for line in block[: header.start()].splitlines():
        found = PORT.match(line)
        if found:
            ports[found.group(3)] = (found.group(1), " ".join(found.group(2).split()))
    body = block[header.end(): block.rindex("endmodule")]
    declarations = []
    lines = []
    for name in outputs:
        direction, width = ports.get(name, ("", ""))
        if direction != "output":
            fail(f"{name} is no output of {module}")
        body, count = re.subn(rf"(?<![.\w]){name}\b", f"{name}_undelayed", body)
        if count == 0:
            fail(f"output {name} of {module} is not driven")
        kind = f"logic {width} " if width else "logic "
        stages = [f"{name}_delay_{index}" for index in range(cycles)]
        declarations.append(f"  {kind}{name}_undelayed;")
        lines += [f"  {kind}{stage};" for stage in stages]
        lines.append(f"  always_ff @(posedge {clock}) begin")
        lines.append(f"    {stages[0]} <= {name}_undelayed;")
        for index in range(1, cycles):
            lines.append(f"    {stages[index]} <= {reset} ? {stages[index - 1]} : {name}_undelayed;")
        lines += ["  end", f"  assign {name} = {reset} ? {stages[-1]} : {name}_undelayed;", ""]
    block = (block[: header.end()] + "\n" + "\n".join(declarations) + "\n" + body.rstrip() + "\n\n"
             + f"  // OUTPUTS {cycles} CYCLE{'S' if cycles > 1 else ''} LATER\n" + "\n".join(lines).rstrip()
             + "\n\nendmodule")
    return text[: span.start()] + block + text[span.end():]


# INVARIANTS
# An invariant file has a part for each copy, under the lines REFERENCE and PATCHED, which goes in
# before the unit's endmodule. A signal that both parts name alike is paired like any other, so
# the proof compares it in every cycle and the induction assumes it in the steps before.
def invariant_parts(path):
    parts = {}
    current = None
    for line in path.read_text().splitlines():
        marker = re.fullmatch(r"\s*//\s*(REFERENCE|PATCHED)\s*", line)
        if marker:
            current = marker.group(1).lower()
            parts[current] = []
        elif current:
            parts[current].append(line)
    if set(parts) != {"reference", "patched"}:
        fail(f"{path.name} needs a REFERENCE and a PATCHED part")
    return {copy: "\n".join(lines).strip("\n") for copy, lines in parts.items()}


def with_invariant(text, module, part):
    span = module_span(text, module)
    block = span.group(0)
    end = block.rindex("endmodule")
    block = block[:end].rstrip() + "\n\n" + part + "\n\nendmodule"
    return text[: span.start()] + block + text[span.end():]


def patch(arguments):
    entry = unit_entry(arguments)
    unit = entry.get("module", arguments.unit)
    case = PATCH_CASES.get(arguments.case) if arguments.case else None
    if case and case["unit"] != arguments.unit:
        fail(f"{arguments.case} is a case of {case['unit']}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    files, boxes, shells = shared_files(entry, arguments.reference, arguments.patched, arguments.out)
    texts, modules = unit_texts(entry, {"reference": arguments.reference, "patched": arguments.patched},
                                entry.get("new_files", []))
    if unit not in modules:
        fail(f"module {unit} is not in {', '.join(entry['files'])}")

    # Changes that the patched release makes on purpose go into the reference copy.
    for name, edits in entry.get("reference_edits", {}).items():
        if (name, "reference") not in texts:
            fail(f"{name} is not a file of {arguments.unit}")
        texts[(name, "reference")] = edited(texts[(name, "reference")], edits, name)
    if case:
        edited_once(texts, "patched", case["edits"])

    unpaired = list(entry.get("unpaired", []))
    if case:
        unpaired = unpaired + case.get("unpaired", [])
        entry = entry | {key: case[key] for key in ("delay", "delayed", "invariants") if key in case}
    cycles = entry.get("delay", 0)
    if cycles:
        if not entry.get("delayed"):
            fail(f"{arguments.unit} delays no output")
        key = (unit_file(texts, unit, "reference"), "reference")
        texts[key] = delayed(texts[key], unit, entry["delayed"], cycles, entry["clock"], entry["reset"])
        for name in entry["delayed"]:
            unpaired += [f"{name}_undelayed"] + [f"{name}_delay_{index}" for index in range(cycles)]

    for name in entry.get("invariants", []):
        parts = invariant_parts(HERE / name)
        for copy in ("reference", "patched"):
            key = (unit_file(texts, unit, copy), copy)
            texts[key] = with_invariant(texts[key], unit, parts[copy])

    copies = write_copies(texts, modules, arguments.out)
    read_first = files + shells + [CELLS]
    sources = [path.name for path in read_first + copies]
    depth = case["depth"] if case else entry["depth"]
    script = proof_script(unit, entry, depth, ("reference", "patched"), sources, boxes,
                          boxes + read_first + copies + [MITER], unpaired=unpaired)
    (arguments.out / "pair_proof.sby").write_text(script)
    if case:
        print(f"{unit}_patched: {arguments.case}, {case['summary']}")
    else:
        later = f", {', '.join(entry['delayed'])} {cycles} cycles later" if cycles else ""
        print(f"{unit}_reference and {unit}_patched: {len(copies)} files{later}, "
              f"unpaired {', '.join(unpaired) or 'none'}")


# PATCHED UNITS
# Every file of the patched release that is new or differs from the reference's must be a file of
# at least one entry, and each such entry is proved.
def patched_units(arguments):
    def rtl_files(path):
        design = json.loads(path.read_text())
        return {pathlib.Path(name).name: pathlib.Path(name) for name in design["files"]}

    reference = rtl_files(arguments.reference)
    patched = rtl_files(arguments.patched)
    for path in list(reference.values()) + list(patched.values()):
        if not path.is_file():
            fail(f"{path} is missing")
    changed = [name for name, path in patched.items()
               if name not in reference or not filecmp.cmp(path, reference[name], shallow=False)]
    units = tomllib.loads(arguments.units.read_text())
    chosen = []
    for name in changed:
        owners = [key for key, entry in units.items() if name in entry["files"] + entry.get("new_files", [])]
        if not owners:
            fail(f"{name} differs between the releases and no entry of {arguments.units.name} proves it")
        print(f"{name} differs: {', '.join(owners)}", file=sys.stderr)
        chosen += [key for key in owners if key not in chosen]
    print("\n".join(chosen))


parser = argparse.ArgumentParser(description="Write two copies of a unit and the proof that pairs them.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("gates", help="a gated unit against its ungated copy")
command.add_argument("--unit", required=True, help="entry of units.toml")
command.add_argument("--source", required=True, type=pathlib.Path, help="RTL folder")
command.add_argument("--out", required=True, type=pathlib.Path)
command.add_argument("--narrow", choices=sorted(NARROWINGS))
command.set_defaults(run=gates)
command = commands.add_parser("patch", help="a patched unit against its reference")
command.add_argument("--unit", required=True, help="entry of units.toml")
command.add_argument("--reference", required=True, type=pathlib.Path, help="RTL folder of the reference")
command.add_argument("--patched", required=True, type=pathlib.Path, help="RTL folder of the patched release")
command.add_argument("--out", required=True, type=pathlib.Path)
command.add_argument("--case", choices=sorted(PATCH_CASES))
command.set_defaults(run=patch)
command = commands.add_parser("patched-units", help="entries whose files differ between two releases")
command.add_argument("--reference", required=True, type=pathlib.Path, help="design.json of the reference")
command.add_argument("--patched", required=True, type=pathlib.Path, help="design.json of the patched release")
command.set_defaults(run=patched_units)
for command in commands.choices.values():
    command.add_argument("--units", type=pathlib.Path, default=UNITS, help="entries, tests/speed/units.toml by default")
arguments = parser.parse_args()
arguments.run(arguments)
