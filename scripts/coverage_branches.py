#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

ASSIGNMENT = re.compile(r"^\s*(\w+)(\[.*\])?\s*<=")
CONDITION = re.compile(r"\bif \((.*)\) begin")
CLOCKED = re.compile(r"always_ff @\(posedge ([\w\[\]]+)")


class Unreadable(Exception):
    pass


# SIGN-OFF RUN
def read_figure(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
        items = report["checks"]["coverage"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")
    for item in items:
        if item.get("name") == "branches":
            match = re.match(r"([\d.]+) % .*?, (\d+) of (\d+) covered", item["text"])
            if match is None:
                raise Unreadable(f"{path}: unreadable branch item '{item['text'][:60]}'")
            return float(match.group(1)), int(match.group(2)), int(match.group(3))
    raise Unreadable(f"{path}: no branch item")


def read_uncovered(run):
    path = os.path.join(run, "coverage", "uncovered.txt")
    entries = []
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                fields = line.rstrip("\n").split("\t")
                place = re.match(r"(.+):(\d+)$", fields[0])
                if len(fields) != 4 or place is None:
                    raise Unreadable(f"{path} line {number} unreadable: '{line.strip()[:60]}'")
                entries.append({"path": place.group(1), "line": int(place.group(2)), "module": fields[1],
                                "kind": fields[2], "text": fields[3].strip()})
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return entries


# Branch counts of the design's own bench, summed over its tests and every instance.
def read_counts(run):
    files = sorted(glob.glob(os.path.join(run, "coverage", "line0", "test=*.dat")))
    if not files:
        raise Unreadable(f"no coverage data in {run}/coverage/line0")
    counts = collections.Counter()
    tests = collections.defaultdict(collections.Counter)
    for path in files:
        test = os.path.basename(path)[len("test="):-len(".dat")]
        with open(path, encoding="latin-1") as source:
            for line in source:
                if not line.startswith("C '"):
                    continue
                key, count = line[3:].rstrip("\n").rsplit("' ", 1)
                fields = dict(part.split("\x02", 1) for part in key.split("\x01") if part)
                point = (os.path.basename(fields["f"]), int(fields["l"]), fields["o"])
                counts[point] += int(count)
                tests[point][test] += int(count)
    return counts, tests


# SOURCE STRUCTURE
def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def branch_body(lines, first):
    depth = 0
    body = []
    for line in lines[first - 1:]:
        if not body:
            line = re.sub(r"^\s*end\b", "", line)
        depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
        body.append(line)
        if depth <= 0:
            break
    return body


def gate_of(lines, line_number):
    clock = None
    for line in reversed(lines[:line_number]):
        match = CLOCKED.search(line)
        if match:
            clock = match.group(1)
            break
    if clock is None:
        return None, None, None
    text = "\n".join(lines)
    gate = re.search(r"rsc_clock_gate (\w+) \(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\(([^)]*\)?)\),\s*"
                     r"\.scan_en\s*\(\w+\),\s*\.gated_clk\s*\(" + re.escape(clock) + r"\)", text)
    if gate is None:
        return clock, None, None
    return clock, gate.group(1), gate.group(3).strip()


def counterpart(lines, register):
    pattern = re.compile(r"^\s*" + re.escape(register) + r"(\[.*\])?\s*<=")
    for number in range(len(lines), 0, -1):
        if pattern.match(lines[number - 1]):
            for above in range(number - 1, 0, -1):
                if CONDITION.search(lines[above - 1]):
                    return above
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the earlier release")
    parser.add_argument("--after", required=True, help="sign-off folder of the later release")
    parser.add_argument("--before-rtl", required=True, help="the earlier release's RTL folder")
    arguments = parser.parse_args()

    try:
        figures = {name: read_figure(run) for name, run in (("before", arguments.before), ("after", arguments.after))}
        before = read_uncovered(arguments.before)
        after = read_uncovered(arguments.after)
        before_counts, before_tests = read_counts(arguments.before)
        after_counts, _ = read_counts(arguments.after)
    except Unreadable as error:
        print(f"branch comparison: {error} FAIL")
        return 1

    for name, run in (("before", arguments.before), ("after", arguments.after)):
        percent, covered, total = figures[name]
        print(f"{run}: {covered} of {total} branches reached, {percent:.3f} %, {total - covered} not")

    # BRANCHES UNREACHED IN BOTH
    known = {(entry["module"], entry["kind"], entry["text"]) for entry in before}
    kept = [entry for entry in after if (entry["module"], entry["kind"], entry["text"]) in known]
    lost = [entry for entry in after if (entry["module"], entry["kind"], entry["text"]) not in known]
    for entry in kept:
        print(f"unreached in both: {os.path.basename(entry['path'])}:{entry['line']} {entry['kind']} "
              f"'{entry['text']}'")

    # BRANCHES NO LONGER REACHED
    failed = False
    for entry in lost:
        name = os.path.basename(entry["path"])
        lines = read_lines(entry["path"])
        clock, gate, enable = gate_of(lines, entry["line"])
        body = branch_body(lines, entry["line"])
        registers = sorted({match.group(1) for match in map(ASSIGNMENT.match, body) if match})
        condition = CONDITION.search(lines[entry["line"] - 1])
        taken = after_counts[(name, entry["line"], "if")] or after_counts[(name, entry["line"], "elsif")]
        print(f"no longer reached: {name}:{entry['line']} {entry['kind']} of '{entry['text']}'")
        print(f"  registers {', '.join(registers) or 'none found'} on {clock or 'no clock found'}, "
              f"gate {gate or 'none found'} enabled by '{enable or '?'}', "
              f"condition '{condition.group(1) if condition else '?'}' taken {taken} times")
        if gate is None or not registers:
            failed = True
            continue
        before_path = os.path.join(arguments.before_rtl, name)
        try:
            before_lines = read_lines(before_path)
        except Unreadable as error:
            print(f"  {error}")
            failed = True
            continue
        line = counterpart(before_lines, registers[0])
        if line is None:
            print(f"  no load of {registers[0]} in {before_path}")
            failed = True
            continue
        point = (name, line, "else")
        ranked = sorted(before_tests[point].items(), key=lambda item: -item[1])
        print(f"  before: {name}:{line} '{before_lines[line - 1].strip()}' hold branch reached "
              f"{before_counts[point]} times ({', '.join(f'{test} {count}' for test, count in ranked[:3])})")

    if failed:
        print("branch comparison: a branch without its gate, register or counterpart FAIL")
        return 1
    print(f"branch comparison: {len(lost)} branches no longer reached, {len(kept)} unreached in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
