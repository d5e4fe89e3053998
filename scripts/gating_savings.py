#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# GROUPS
# Each gated group of 3.1 by the names of its registers, which 3.0 and 3.1 share up to the packed
# arrays' bit numbering, and its estimate from the load enable table of 3.0 (mW).
GROUPS = [
    ("FIFO words", r"^u_input\.u_fifo\.storage\[", r"u_input\.u_fifo\.gen_word\[\d+\]\.u_word_gate", 3.792),
    ("segment start", r"^u_correlator\.start_(index|eref|emeas|centre)\[", r"u_correlator\.u_start_load_gate", 0.663),
    ("slot indexes", r"^u_segbuf\.slot_index\[", r"u_segbuf\.gen_index\[\d+\]\.u_index_load_gate", 0.585),
    ("result hold", r"^u_result\.hold_(shift|quality|index)_xing\[", r"u_result\.u_hold_load_gate", 0.257),
    ("table read data", r"^u_regs\.table_rdata_xing\[", r"u_regs\.u_table_data_load_gate", 0.190),
    ("queue slots", r"^u_segbuf\.queue_slot\[", r"u_segbuf\.gen_queue\[\d+\]\.u_queue_load_gate", 0.156),
    ("even bin", r"^u_input\.even_bin\[", r"u_input\.u_even_load_gate", 0.153),
    ("table operands", r"^u_regs\.table_(index|wdata|write)_xing", r"u_regs\.u_table_operand_load_gate", 0.114),
    ("forward centres", r"^u_peak\.slot_forward\[", r"u_peak\.gen_forward\[\d+\]\.u_forward_load_gate", 0.078),
    ("preload", r"^u_correlator\.preload_(bin|left)\[", r"u_correlator\.u_preload_load_gate", 0.050),
    ("centre index", r"^u_correlator\.centre_index\[", r"u_correlator\.u_centre_load_gate", 0.040),
]
FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")
CLOCK_CELL = re.compile(r"^(clkbuf_|clock_)")


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            reader = csv.reader(table, delimiter="\t")
            header = next(reader)
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                sys.exit(f"{path}: not an instance table FAIL")
            for number, row in enumerate(reader, 2):
                if len(row) != len(header):
                    sys.exit(f"{path} line {number}: {len(row)} fields FAIL")
                rows[row[0].replace("\\", "")] = (row[1], float(row[-1]))
    except OSError as error:
        sys.exit(f"{path}: {error} FAIL")
    if not rows:
        sys.exit(f"{path}: no rows FAIL")
    return rows


def total(rows, pattern, kind):
    matched = [(cell, watts) for name, (cell, watts) in rows.items() if re.search(pattern, name) and kind.search(cell)]
    return len(matched), 1e3 * sum(watts for _, watts in matched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="instance table of 3.0's sign-off run")
    parser.add_argument("--after", required=True, help="instance table of 3.1's sign-off run")
    parser.add_argument("--releases", nargs=2, default=["3.0", "3.1"], help="names of the two runs")
    arguments = parser.parse_args()
    before = read_table(arguments.before)
    after = read_table(arguments.after)

    first, second = arguments.releases
    print(f"{'group':18} {'flops':>6} {first + ' mW':>8} {second + ' mW':>8} {'gates':>6} {'gate mW':>8} {'saved':>8} {'estimate':>9}")
    sums = [0.0, 0.0, 0.0, 0.0]
    for name, registers, gate, estimate in GROUPS:
        count, old = total(before, registers, FLOP)
        count_after, new = total(after, registers, FLOP)
        gates, gate_power = total(after, gate, GATE)
        if count == 0 or count != count_after or gates == 0:
            sys.exit(f"{name}: {count} flops in {first}, {count_after} in {second}, {gates} gates FAIL")
        saved = old - new - gate_power
        print(f"{name:18} {count:6d} {old:8.3f} {new:8.3f} {gates:6d} {gate_power:8.3f} {saved:8.3f} {estimate:9.3f}")
        for index, value in enumerate((old, new, gate_power, estimate)):
            sums[index] += value
    print(f"{'all groups':18} {'':6} {sums[0]:8.3f} {sums[1]:8.3f} {'':6} {sums[2]:8.3f} "
          f"{sums[0] - sums[1] - sums[2]:8.3f} {sums[3]:9.3f}")

    # The leaf drivers' share of each group is in the clock trees, which change as a whole.
    for label, rows in ((first, before), (second, after)):
        cells = [(cell, watts) for name, (cell, watts) in rows.items() if CLOCK_CELL.match(name) or GATE.search(cell)]
        print(f"clock trees and gates of {label}: {len(cells)} cells, {1e3 * sum(w for _, w in cells):.3f} mW")


if __name__ == "__main__":
    main()
