import argparse
import pathlib
import re
import sys

FORWARD_LOAD = "assign forward_load = finish_busy && finish_step == 5'd0 && finish_slot == 1'(slot);"

# CHANGES
# Each applies to the forward centre load of slot 0 alone, which drives both its gate's enable and
# the load condition behind the gate.
CHANGES = {
    # survivor 20: the term 'finish_busy && finish_step == 5'd0' stuck at 1
    "stuck-term": "assign forward_load = (slot == 0 || (finish_busy && finish_step == 5'd0))"
                  " && finish_slot == 1'(slot);",
    # slot 0's centre loaded in finish step 1, a cycle after the slot turns collected
    "late-step": "assign forward_load = finish_busy && finish_step == 5'(slot == 0) && finish_slot == 1'(slot);",
}


def renamed(text, module, name):
    text, count = re.subn(rf"^module {module}$", f"module {name}", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL: 'module {module}' found {count} times")
    return text


parser = argparse.ArgumentParser(description="Write the peak unit and a copy with its forward load changed.")
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--change", required=True, choices=sorted(CHANGES))
arguments = parser.parse_args()

source = arguments.source.read_text()
if source.count(FORWARD_LOAD) != 1:
    sys.exit(f"FAIL: the forward load is found {source.count(FORWARD_LOAD)} times in {arguments.source}")
mutated = source.replace(FORWARD_LOAD, CHANGES[arguments.change])

arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "rsc_peak_unit_original.sv").write_text(renamed(source, "rsc_peak_unit", "rsc_peak_unit_original"))
(arguments.out / "rsc_peak_unit_mutant.sv").write_text(renamed(mutated, "rsc_peak_unit", "rsc_peak_unit_mutant"))
print(f"rsc_peak_unit_mutant: forward load of slot 0 {arguments.change}")
