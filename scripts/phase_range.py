#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PERIOD_LINE = re.compile(r"^CK_CORE period (\d+\.\d+) ns$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\d+)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)$")
UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}


class Unreadable(Exception):
    pass


def ticks(value_ns, tick_ps):
    return math.floor(value_ns * 1000.0 / tick_ps + 0.5)


# BENCH CLOCKS
# The script models the bench's two clock processes as they stand: CK_CORE high at time 0 and
# toggled every half period, CK_SMP low until its start offset, then toggled every half period.
# Each half period is rounded to the time precision on its own, as the simulator does.
def read_clocks(path, seed):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"bench source {path}: {error.strerror}")

    def find(pattern, what):
        match = re.search(pattern, text, re.M | re.S)
        if match is None:
            raise Unreadable(f"bench source {path}: no {what}")
        return match

    precision = find(r"^\s*timeprecision\s+(\d+)\s*(s|ms|us|ns|ps)\s*;", "timeprecision line")
    scale = UNITS[precision.group(2)] * int(precision.group(1))
    find(r"^\s*timeunit\s+1\s*ns\s*;", "timeunit of 1 ns")

    find(r"forever begin\s*CK_CORE = 1'b1;\s*CK_HOST = ~CK_HOST;\s*#\(core_period / 2\.0\);\s*"
         r"CK_CORE = 1'b0;\s*#\(core_period / 2\.0\);\s*end", "CK_CORE loop of the modelled form")
    smp_period = float(find(r"^\s*smp_period = (\d+(?:\.\d+)?);", "smp_period value").group(1))
    offset = find(r"^\s*smp_phase = (\d+(?:\.\d+)?) \+ real'\(\(seed \* (\d+)\) % (\d+)\) / (\d+(?:\.\d+)?);",
                  "smp_phase formula")
    default_seed = find(r"if \(!\$value\$plusargs\(\"seed=%d\", seed\)\)\s*seed = (\d+);", "default seed")
    find(r"#\(smp_phase\);\s*forever begin\s*CK_SMP = 1'b1;\s*#\(smp_period / 2\.0\);\s*"
         r"CK_SMP = 1'b0;\s*#\(smp_period / 2\.0\);\s*end", "CK_SMP loop of the modelled form")

    if seed is None:
        seed = int(default_seed.group(1))
    base, factor, modulus, divisor = offset.groups()
    smp_offset = float(base) + float((seed * int(factor)) % int(modulus)) / float(divisor)
    return {"tick_ps": scale, "smp_period": smp_period, "smp_offset": smp_offset, "seed": seed}


# RUN LOG
def read_log(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"log {path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"log {path} is empty")
    period = PERIOD_LINE.match(lines[0])
    if period is None:
        raise Unreadable(f"log {path} line 1 is not the CK_CORE period line: '{lines[0][:60]}'")
    verdict = VERDICT_LINE.match(lines[-1])
    if verdict is None:
        raise Unreadable(f"log {path} ends without the bench's verdict: '{lines[-1][:60]}'")
    figures = {}
    for number, line in enumerate(lines[1:-1], start=2):
        if line.startswith("FIGURE"):
            figure = FIGURE_LINE.match(line)
            if figure is None:
                raise Unreadable(f"log {path} line {number} is an unreadable figure: '{line[:60]}'")
            figures[figure.group(1)] = int(figure.group(2))
    return {"period": float(period.group(1)), "verdict": verdict.group(1), "figures": figures}


# PHASES
# The phase of a CK_CORE rising edge is its delay after the latest CK_SMP rising edge, in ticks.
def phases(core_period, smp_period, smp_offset, first, count):
    return [(edge * core_period - smp_offset) % smp_period for edge in range(first, first + count)]


def cover(values, smp_period, tick_ps, drift):
    distinct = sorted(set(values))
    if len(distinct) == 1:
        return f"{distinct[0] * tick_ps / 1000:.3f} ns (one phase)", 0, False
    gaps = [(distinct[(i + 1) % len(distinct)] - distinct[i]) % smp_period for i in range(len(distinct))]
    widest = max(gaps)
    if widest <= drift:
        return (f"{distinct[0] * tick_ps / 1000:.3f} to {distinct[-1] * tick_ps / 1000:.3f} ns every "
                f"{drift * tick_ps / 1000:.3f} ns (the whole period)"), smp_period, True
    after = distinct[(gaps.index(widest) + 1) % len(distinct)]
    before = distinct[gaps.index(widest)]
    width = smp_period - widest
    return (f"{after * tick_ps / 1000:.3f} to {before * tick_ps / 1000:.3f} ns "
            f"({width * tick_ps / 1000:.3f} ns of the period{', through its end' if after > before else ''})"
            ), width, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="one locked run's log")
    parser.add_argument("--end", required=True, help="the run's end time in ticks of the time precision")
    parser.add_argument("--source", required=True, help="the bench source with the clock processes")
    parser.add_argument("--segment-log", help="the workload log of the same period, for FIGURE segment_cycles")
    parser.add_argument("--seed", type=int, help="the run's +seed, when it was given one")
    parser.add_argument("--need-full-period", action="store_true",
                        help="fail unless one segment covers the whole CK_SMP period")
    arguments = parser.parse_args()

    name = os.path.splitext(os.path.basename(arguments.log))[0]
    try:
        clocks = read_clocks(arguments.source, arguments.seed)
        run = read_log(arguments.log)
        if not re.fullmatch(r"\d+", arguments.end.strip()):
            raise Unreadable(f"no end time for {arguments.log}: '{arguments.end.strip()[:40]}'")
        segment_log = read_log(arguments.segment_log or arguments.log)
        if segment_log["period"] != run["period"]:
            raise Unreadable(f"{arguments.segment_log} ran at {segment_log['period']:.3f} ns, "
                             f"{arguments.log} at {run['period']:.3f} ns")
        if "segment_cycles" not in segment_log["figures"]:
            raise Unreadable(f"no FIGURE segment_cycles in {arguments.segment_log or arguments.log}")
    except Unreadable as error:
        print(f"phase range {name}: {error} FAIL")
        return 1

    tick_ps = clocks["tick_ps"]
    core_period = 2 * ticks(run["period"] / 2.0, tick_ps)
    smp_period = 2 * ticks(clocks["smp_period"] / 2.0, tick_ps)
    smp_offset = ticks(clocks["smp_offset"], tick_ps)
    end = int(arguments.end)
    segment = segment_log["figures"]["segment_cycles"]
    if end < smp_offset + core_period:
        print(f"phase range {name}: the run ends at {end * tick_ps / 1000:.3f} ns, before the clocks meet FAIL")
        return 1

    # Edges before CK_SMP's first rise have no phase.
    first = -(-smp_offset // core_period)
    edges = end // core_period - first + 1
    drift = abs(core_period - smp_period) % smp_period
    whole, _, _ = cover(phases(core_period, smp_period, smp_offset, first, edges), smp_period, tick_ps,
                        drift)
    within, width, full = cover(phases(core_period, smp_period, smp_offset, first, min(segment, edges)),
                                smp_period, tick_ps, drift)

    label = f"phase range {name} at {run['period']:.3f} ns:"
    crossing = (f", drift {drift * tick_ps / 1000:.3f} ns a cycle, the period in {math.ceil(smp_period / drift)} cycles"
                if drift else ", no drift")
    print(f"{label} BENCH {run['verdict']}, {edges} CK_CORE cycles to {end * tick_ps / 1000:.3f} ns, "
          f"CK_SMP {clocks['smp_period']:.3f} ns from {clocks['smp_offset']:.3f} ns (seed {clocks['seed']}){crossing}")
    statement = (f"{label} CK_CORE rises after CK_SMP by {whole} over the run, by {within} within the first "
                 f"{segment} cycles (one segment)")
    if arguments.need_full_period and not full:
        print(f"{statement}, not the whole period FAIL")
        return 1
    print(f"{statement} {'PASS' if arguments.need_full_period else 'REPORTED'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
