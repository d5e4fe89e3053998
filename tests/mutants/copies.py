import argparse
import pathlib
import re
import sys


def renamed(text, module, name):
    text, count = re.subn(rf"^module {module}$", f"module {name}", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL: 'module {module}' found {count} times")
    return text


def assignments(text, register):
    return list(re.finditer(rf"^(\s*){register} <= ([^;]+);\n", text, flags=re.MULTILINE))


def one_assignment(text, register):
    found = assignments(text, register)
    if len(found) != 1:
        sys.exit(f"FAIL: {register} has {len(found)} assignments where one is expected")
    return found[0]


# The if block that holds a position, found by walking back over the lines and pairing each end with
# its begin.
def enclosing_condition(text, position):
    depth = 0
    for line in reversed(text[:position].split("\n")):
        depth += len(re.findall(r"\bend\b", line)) - len(re.findall(r"\bbegin\b", line))
        if depth < 0:
            match = re.fullmatch(r"\s*if \((.+)\) begin", line)
            if match is None:
                sys.exit(f"FAIL: the block around position {position} is not an if block: '{line.strip()}'")
            return match.group(1)
    sys.exit(f"FAIL: no block around position {position}")


def enclosing_clock(text, position):
    found = re.findall(r"always_ff @\(posedge (\w+)", text[:position])
    if not found:
        sys.exit(f"FAIL: no always_ff block before position {position}")
    return found[-1]


def own_block(clock, body):
    return f"  always_ff @(posedge {clock}) begin\n{body}  end\n\n"


def append_block(text, block):
    return text.replace("endmodule", block + "endmodule", 1)


# CHANGES
# The register's one assignment leaves its if block for a block of its own on the same clock, under
# the inverted condition.
def invert_condition(text, arguments):
    register = arguments.register
    assignment = one_assignment(text, register)
    condition = enclosing_condition(text, assignment.start())
    clock = enclosing_clock(text, assignment.start())
    body = f"    if (!({condition})) begin\n      {register} <= {assignment.group(2)};\n    end\n"
    text = text[: assignment.start()] + text[assignment.end() :]
    return append_block(text, own_block(clock, body))


def load_every_cycle(text, arguments):
    register = arguments.register
    assignment = one_assignment(text, register)
    text = text[: assignment.start()] + text[assignment.end() :]
    return append_block(text, own_block("clk", f"    {register} <= {assignment.group(2)};\n"))


# One term of a lane group's clock enable, that of one pipeline stage for one group, is taken out.
def drop_enable_term(text, arguments):
    term = "(step[i].valid & group_used(step[i].pass, g))"
    if text.count(term) != 1:
        sys.exit(f"FAIL: the stage term of the group enable found {text.count(term)} times")
    kept = f"(step[i].valid & group_used(step[i].pass, g) & ~(g == {arguments.group} && i == {arguments.stage}))"
    return text.replace(term, kept)


# Every pass ends after its sixteenth cycle instead of its 256th, so the drains of one pair's passes,
# and of the next pair's first pass, follow each other closely.
def short_pass(text, arguments):
    count = text.count("run_cycle == 8'd255") + text.count("run_cycle != 8'd255")
    if count != 4:
        sys.exit(f"FAIL: the last cycle of a pass is tested {count} times where 4 are expected")
    text = text.replace("run_cycle == 8'd255", "run_cycle[3:0] == 4'd15")
    return text.replace("run_cycle != 8'd255", "run_cycle[3:0] != 4'd15")


CHANGES = {
    "inverted-condition": invert_condition,
    "every-cycle": load_every_cycle,
    "dropped-term": drop_enable_term,
    "short-pass": short_pass,
}

parser = argparse.ArgumentParser(description="Write a unit and one mutated copy of it under new module names.")
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--change", required=True, choices=sorted(CHANGES))
parser.add_argument("--register")
parser.add_argument("--group", type=int)
parser.add_argument("--stage")
arguments = parser.parse_args()

if arguments.change == "dropped-term" and (arguments.group is None or arguments.stage is None):
    sys.exit("FAIL: dropped-term takes --group and --stage")
if arguments.change in ("inverted-condition", "every-cycle") and arguments.register is None:
    sys.exit(f"FAIL: {arguments.change} takes --register")

module = arguments.source.stem
source = arguments.source.read_text()
mutated = CHANGES[arguments.change](source, arguments)

arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / f"{module}_original.sv").write_text(renamed(source, module, f"{module}_original"))
(arguments.out / f"{module}_mutant.sv").write_text(renamed(mutated, module, f"{module}_mutant"))
if arguments.register:
    print(f"{module}_mutant: {arguments.register} {arguments.change}")
elif arguments.change == "dropped-term":
    print(f"{module}_mutant: group {arguments.group} stage {arguments.stage} {arguments.change}")
else:
    print(f"{module}_mutant: {arguments.change}")
