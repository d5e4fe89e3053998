import argparse
import pathlib
import re
import sys
import textwrap
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
CELLS = HERE.parent / "mutant98" / "cells.sv"
MITER = HERE / "unit_miter.sv"

# NARROWED ENABLES
# Each case narrows the enable of one gate instance in the gated copy and leaves the load condition
# behind the gate as it is, so the proof must fail on it. Dropping a term of an AND only widens an
# enable, so each case takes loads away instead. Its depth reaches past the first load that the
# narrowed gate misses after reset.
NARROWINGS = {
    "fifo-word-decode": {
        "unit": "rsc_async_fifo",
        "find": r"\.enable(\s+)\(word_write\[w\]\)",
        "replace": r".enable\1(word_write[w == 3 ? 4 : w])",
        "summary": "the gate of word 3 opens on the write of word 4",
        "depth": 8,
    },
    "fifo-first-lap": {
        "unit": "rsc_async_fifo",
        "find": r"\.enable(\s+)\(word_write\[w\]\)",
        "replace": r".enable\1(push & (write_binary == (ADDRESS_BITS + 1)'(w)))",
        "summary": "each gate decodes the whole write pointer, so it stays shut on every second lap",
        # the first write of the second lap is the ninth after reset
        "depth": 12,
    },
    "preload-step": {
        "unit": "rsc_lag_correlator",
        "find": r"\.enable(\s+)\(preload_update\)",
        "replace": r".enable\1(preload_begin)",
        "summary": "the preload gate opens on preload_begin alone, so the preload steps are lost",
        "depth": 8,
    },
    "index-decode": {
        "unit": "rsc_segment_buffer",
        "find": r"\.enable(\s+)\(index_load\)",
        "replace": r".enable\1(s == 3 ? pair_begin & (filling | allocate) & (word_slot == 4'd4) : index_load)",
        "summary": "the index gate of slot 3 opens on the decode of slot 4",
        # slot 3 first takes a pair once slots 0 to 2 are full, seven cycles after reset
        "depth": 10,
    },
    "forward-slot": {
        "unit": "rsc_peak_unit",
        "find": r"\.enable(\s+)\(forward_load\)",
        "replace": r".enable\1(slot == 1 ? finish_busy && finish_step == 0 && !finish_slot : forward_load)",
        "summary": "the forward centre gate of slot 1 opens on the finish of slot 0",
        "depth": 6,
    },
    "hold-late": {
        "unit": "rsc_result_port",
        "find": r"\.enable(\s+)\(take\)",
        "replace": r".enable\1(request_xing)",
        "summary": "the hold gate opens on the request flag, a cycle after the take that loads the hold",
        "depth": 6,
    },
    "table-data-read": {
        "unit": "rsc_register_port_core",
        "find": r"\.enable(\s+)\(table_take\)",
        "replace": r".enable\1(table_take && !table_write_xing)",
        "summary": "the table data gate opens only on the acknowledge of a read, not of a write",
        "depth": 6,
    },
    "host-operand": {
        "unit": "rsc_register_port_host",
        "find": r"\.enable(\s+)\(table_start\)",
        "replace": r".enable\1(table_start && reg_write)",
        "summary": "the table operand gate loses its read term and opens only on table writes",
        "depth": 6,
    },
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s+((?:signed\s+)?(?:\[[^\]]*\]\s*)?)(\w+)\s*,?\s*(//.*)?$")


def fail(message):
    sys.exit(f"FAIL: {message}")


def renamed(text, modules, release):
    for module in modules:
        text = re.sub(rf"\b{module}\b", f"{module}_{release}", text)
    return text


def narrowed(texts, case):
    total = 0
    for key, text in texts.items():
        texts[key], count = re.subn(case["find"], case["replace"], text)
        total += count
    if total != 1:
        fail(f"the gate enable to narrow is found {total} times")


def edited(text, edits, name):
    for find, replace in edits:
        count = text.count(find)
        if count != 1:
            fail(f"'{find}' is found {count} times in {name}")
        text = text.replace(find, replace)
    return text


def same_in_both(name, original_folder, gated_folder):
    original = original_folder / name
    gated = gated_folder / name
    if not original.is_file() or not gated.is_file():
        fail(f"{name} is missing in one of the releases")
    if original.read_bytes() != gated.read_bytes():
        fail(f"{name} differs between the releases")
    return gated


# BLACK BOXES
# A boxed module becomes a shell around a box of its pins. The shell keeps one register on each
# clock pin that turns over on every edge, so a gate in front of the module is still compared;
# the register drives nothing and stays only by its keep attribute. The box's inputs become
# compared outputs and its outputs shared free inputs.
def box_texts(path, clocks):
    text = path.read_text()
    header = re.search(r"^module (\w+)\s*\((.*?)\);", text, flags=re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"no module header without parameters in {path.name}")
    module = header.group(1)
    ports = []
    for line in header.group(2).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        found = PORT.match(line)
        if not found:
            fail(f"unparsed port line in {path.name}: {line.strip()}")
        ports.append((found.group(1), found.group(2).strip(), found.group(3)))
    names = [name for _, _, name in ports]
    if not set(clocks) <= set(names):
        fail(f"{module} has no pin {', '.join(sorted(set(clocks) - set(names)))}")

    column = max(len(width) for _, width, _ in ports)

    def declarations(kept):
        lines = [f"  {direction:<6} logic {width:<{column}} {name}" for direction, width, name in kept]
        return ",\n".join(lines)

    pins = [port for port in ports if port[2] not in clocks]
    box = f"// Pins of {module}.\nmodule {module}_pins (\n{declarations(pins)}\n);\nendmodule\n"
    edges = "".join(f"  (* keep *) logic {clock}_edges;\n" for clock in clocks)
    turns = "".join(f"  always_ff @(posedge {clock}) begin\n    {clock}_edges <= !{clock}_edges;\n  end\n\n"
                    for clock in clocks)
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in pins)
    shell = (f"// Shell of {module} for the proof.\nmodule {module} (\n{declarations(ports)}\n);\n\n{edges}\n"
             f"{turns}  {module}_pins u_pins (\n{connections}\n  );\n\nendmodule\n")
    return module, box, shell


def other_clock_lines(entry):
    clocks = entry.get("other_clocks", [])
    if not clocks:
        return ""
    registers = " ".join(f"*/w:{clock}" for clock in clocks) + " %u" * (len(clocks) - 1)
    registers += " %co1:+[CLK] */t:* %i"
    note = (f"Registers on {', '.join(clocks)} become free inputs that both copies share, so the registers "
            f"on {entry['clock']} are proven for every sequence of theirs, at any ratio of the clocks.")
    return "\n".join([
        "",
        "",
        "# OTHER CLOCKS",
        *textwrap.wrap(note, width=100, initial_indent="# ", subsequent_indent="# "),
        "# The flops are turned into ports before any enable is formed, since that step takes only",
        "# flops without one. A flop that the gate pass gave an enable gets it back as a select.",
        "opt_dff -nodffe -nosdff",
        f"dffunmap -ce-only {registers}",
        f"expose -evert-dff -sep _ {registers}",
        "opt_clean -purge",
        f"select -assert-none {registers}",
    ])


def box_lines(modules):
    if not modules:
        return ""
    boxes = " ".join(f"*/t:{module}_pins" for module in modules)
    return "\n".join([
        "",
        "",
        "# BLACK BOXES",
        "# Their pins become outputs of each copy and are compared, and their outputs become free",
        "# inputs that both copies read. A boxed module is alike in both releases, and its shell's",
        "# register compares its clock edges, so both copies' modules would give the same outputs.",
        f"expose -evert -sep _ {boxes}",
        f"select -assert-none {boxes}",
    ])


def proof_script(unit, entry, depth, sources, boxes, files):
    clocks = [entry["clock"]] + entry.get("other_clocks", [])
    clock_ports = " ".join(f"*/w:{clock}" for clock in clocks) + " %u" * (len(clocks) - 1)
    new_inputs = [f"add -input {name} 1 {unit}_original" for name in entry.get("new_inputs", [])]
    port_names = []
    if entry["clock"] != "clk":
        port_names.append(f"rename {entry['clock']} clk")
    if "reset" not in entry:
        port_names.append("add -input rst_n 1")
    elif entry["reset"] != "rst_n":
        port_names.append(f"rename {entry['reset']} rst_n")
    template = (HERE / "unit_proof.sby").read_text()
    return template.format(
        depth=depth,
        unit=unit,
        clock=entry["clock"],
        read_boxes=f"read_verilog -sv -lib {' '.join(path.name for path in boxes)}\n" if boxes else "",
        sources=" ".join(sources),
        clock_ports=clock_ports,
        black_boxes=box_lines([path.stem.removesuffix("_pins") for path in boxes]),
        other_clocks=other_clock_lines(entry),
        new_inputs="\n".join(new_inputs),
        port_names="\n".join(port_names),
        files="\n".join(str(path) for path in files),
    )


def main():
    parser = argparse.ArgumentParser(description="Write a unit of two releases under new module names, and its proof.")
    parser.add_argument("--unit", required=True, help="entry of units.toml")
    parser.add_argument("--original", required=True, type=pathlib.Path, help="RTL folder of release 3.0")
    parser.add_argument("--gated", required=True, type=pathlib.Path, help="RTL folder of release 3.1")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--narrow", choices=sorted(NARROWINGS))
    arguments = parser.parse_args()

    units = tomllib.loads((HERE / "units.toml").read_text())
    if arguments.unit not in units:
        fail(f"{arguments.unit} is not in units.toml")
    entry = units[arguments.unit]
    unit = entry.get("module", arguments.unit)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # SHARED MODULES
    # The proof reads each of them once, so they must be the same in both releases.
    files = [same_in_both(name, arguments.original, arguments.gated).absolute() for name in entry.get("shared", [])]

    # BOXED MODULES
    boxes = []
    shells = []
    for name, clocks in entry.get("boxes", {}).items():
        module, box, shell = box_texts(same_in_both(name, arguments.original, arguments.gated), clocks)
        boxes.append((arguments.out / f"{module}_pins.sv").absolute())
        boxes[-1].write_text(box)
        shells.append((arguments.out / f"{module}_shell.sv").absolute())
        shells[-1].write_text(shell)

    # COPIES
    modules = []
    texts = {}
    for name in entry["files"]:
        for release, folder in (("original", arguments.original), ("gated", arguments.gated)):
            path = folder / name
            if not path.is_file():
                fail(f"{path} is missing")
            texts[(name, release)] = path.read_text()
            modules += re.findall(r"^module (\w+)", texts[(name, release)], flags=re.MULTILINE)
    modules = sorted(set(modules), key=len, reverse=True)
    if unit not in modules:
        fail(f"module {unit} is not in {', '.join(entry['files'])}")

    # Changes that 3.1 makes on purpose, such as REVISION, go into the original copy.
    for name, edits in entry.get("original_edits", {}).items():
        if (name, "original") not in texts:
            fail(f"{name} is not a file of {arguments.unit}")
        texts[(name, "original")] = edited(texts[(name, "original")], edits, name)

    if arguments.narrow:
        case = NARROWINGS[arguments.narrow]
        if case["unit"] != arguments.unit:
            fail(f"{arguments.narrow} is a case of {case['unit']}")
        gated = {key: text for key, text in texts.items() if key[1] == "gated"}
        narrowed(gated, case)
        texts.update(gated)

    copies = []
    for (name, release), text in texts.items():
        copy = arguments.out / f"{pathlib.Path(name).stem}_{release}.sv"
        copy.write_text(renamed(text, modules, release))
        copies.append(copy.absolute())

    sources = [path.name for path in files + shells] + [CELLS.name] + [path.name for path in copies]
    depth = NARROWINGS[arguments.narrow]["depth"] if arguments.narrow else entry["depth"]
    script = proof_script(unit, entry, depth, sources, boxes, boxes + files + shells + [CELLS] + copies + [MITER])
    (arguments.out / "unit_proof.sby").write_text(script)
    if arguments.narrow:
        print(f"{unit}_gated: {arguments.narrow}, {NARROWINGS[arguments.narrow]['summary']}")
    else:
        print(f"{unit}_original and {unit}_gated: {len(copies)} files, {len(files)} shared, {len(boxes)} boxed")


if __name__ == "__main__":
    main()
