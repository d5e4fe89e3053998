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
# behind the gate as it is, so the proof must fail on it.
NARROWINGS = {
    "fifo-word-decode": {
        "unit": "rsc_async_fifo",
        "find": r"\.enable(\s+)\(word_write\[w\]\)",
        "replace": r".enable\1(word_write[w == 3 ? 4 : w])",
        "summary": "the gate of word 3 opens on the write of word 4",
    },
    "fifo-first-lap": {
        "unit": "rsc_async_fifo",
        "find": r"\.enable(\s+)\(word_write\[w\]\)",
        "replace": r".enable\1(push & (write_binary == (ADDRESS_BITS + 1)'(w)))",
        "summary": "each gate decodes the whole write pointer, so it stays shut on every second lap",
    },
}


def fail(message):
    sys.exit(f"FAIL: {message}")


def renamed(text, modules, release):
    for module in modules:
        text = re.sub(rf"\b{module}\b", f"{module}_{release}", text)
    return text


def narrowed(text, case):
    text, count = re.subn(case["find"], case["replace"], text)
    if count != 1:
        fail(f"the gate enable to narrow is found {count} times")
    return text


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
        "# OTHER CLOCKS",
        *textwrap.wrap(note, width=100, initial_indent="# ", subsequent_indent="# "),
        "# The flops are turned into ports before any enable is formed, since that step takes only",
        "# flops without one.",
        "opt_dff -nodffe -nosdff",
        f"expose -evert-dff -sep _ {registers}",
        "opt_clean -purge",
        f"select -assert-none {registers}",
    ])


def proof_script(unit, entry, sources, files):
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
        depth=entry["depth"],
        unit=unit,
        clock=entry["clock"],
        sources=" ".join(sources),
        clock_ports=clock_ports,
        other_clocks=other_clock_lines(entry),
        new_inputs="\n".join(new_inputs),
        port_names="\n".join(port_names),
        files="\n".join(str(path) for path in files),
    )


parser = argparse.ArgumentParser(description="Write a unit of two releases under new module names, and its proof.")
parser.add_argument("--unit", required=True)
parser.add_argument("--original", required=True, type=pathlib.Path, help="RTL folder of release 3.0")
parser.add_argument("--gated", required=True, type=pathlib.Path, help="RTL folder of release 3.1")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--narrow", choices=sorted(NARROWINGS))
arguments = parser.parse_args()

units = tomllib.loads((HERE / "units.toml").read_text())
if arguments.unit not in units:
    fail(f"{arguments.unit} is not in units.toml")
entry = units[arguments.unit]
unit = arguments.unit

# SHARED MODULES
# The proof reads each of them once, so they must be the same in both releases.
files = []
for name in entry.get("shared", []):
    original = arguments.original / name
    gated = arguments.gated / name
    if not original.is_file() or not gated.is_file():
        fail(f"{name} is missing in one of the releases")
    if original.read_bytes() != gated.read_bytes():
        fail(f"{name} differs between the releases")
    files.append(gated.absolute())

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

arguments.out.mkdir(parents=True, exist_ok=True)
copies = []
for (name, release), text in texts.items():
    if release == "gated" and arguments.narrow:
        case = NARROWINGS[arguments.narrow]
        if case["unit"] != unit:
            fail(f"{arguments.narrow} is a case of {case['unit']}")
        text = narrowed(text, case)
    copy = arguments.out / f"{pathlib.Path(name).stem}_{release}.sv"
    copy.write_text(renamed(text, modules, release))
    copies.append(copy.absolute())

sources = [path.name for path in files] + [CELLS.name] + [path.name for path in copies]
script = proof_script(unit, entry, sources, files + [CELLS] + copies + [MITER])
(arguments.out / "unit_proof.sby").write_text(script)
if arguments.narrow:
    print(f"{unit}_gated: {arguments.narrow}, {NARROWINGS[arguments.narrow]['summary']}")
else:
    print(f"{unit}_original and {unit}_gated: {len(copies)} files, {len(files)} shared")
