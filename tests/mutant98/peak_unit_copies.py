import argparse
import pathlib
import re
import sys

MODULE = "rsc_peak_unit"


def renamed(text, name):
    text, count = re.subn(rf"^module {MODULE}$", f"module {name}", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL: 'module {MODULE}' found {count} times")
    return text


def assignments(text, register):
    found = list(re.finditer(rf"^(\s*){register} <= ([^;]+);\n", text, flags=re.MULTILINE))
    if len(found) != 2:
        sys.exit(f"FAIL: {register} has {len(found)} assignments where a reset and a next value are expected")
    reset, update = found
    if not re.search(r"if \(!rst_n\) begin\n(\s+\w+ <= [^;]+;\n)*$", text[: reset.start()]):
        sys.exit(f"FAIL: the first assignment of {register} is not in a reset branch")
    if not re.fullmatch(r"1'b[01]|'0", reset.group(2)):
        sys.exit(f"FAIL: the reset value of {register} is not a constant")
    return reset, update


# The register goes into a block of its own on the same clock, as a flop without reset. Left in
# the reset block without its reset line, it would instead hold its value during the reset.
def lose_reset(text, register):
    reset, update = assignments(text, register)
    block = f"  always_ff @(posedge clk) begin\n    {register} <= {update.group(2)};\n  end\n\n"
    text = text[: reset.start()] + text[reset.end() : update.start()] + text[update.end() :]
    return text.replace("endmodule", block + "endmodule", 1)


def stick(text, register, value):
    reset, update = assignments(text, register)
    pieces = [text[: reset.start()], f"{reset.group(1)}{register} <= 1'b{value};\n"]
    pieces += [text[reset.end() : update.start()], f"{update.group(1)}{register} <= 1'b{value};\n"]
    return "".join(pieces + [text[update.end() :]])


parser = argparse.ArgumentParser(description="Write the peak unit and one mutated copy under new module names.")
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--register", required=True)
parser.add_argument("--change", required=True, choices=["lost-reset", "stuck-1"])
arguments = parser.parse_args()

source = arguments.source.read_text()
if arguments.change == "lost-reset":
    mutated = lose_reset(source, arguments.register)
else:
    mutated = stick(source, arguments.register, 1)

arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / f"{MODULE}_original.sv").write_text(renamed(source, f"{MODULE}_original"))
(arguments.out / f"{MODULE}_mutant.sv").write_text(renamed(mutated, f"{MODULE}_mutant"))
print(f"{MODULE}_mutant: {arguments.register} {arguments.change}")
