#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure

CHAINS = 8
CHAIN_CLOCKS = ["CK_SMP", "CK_HOST"] + ["CK_CORE"] * 6
EXTRA_BITS = 256                      # bits compared on each chain beyond its length
PERIOD_NS = 40.0
SCAN_FLOP = re.compile(r"__s(e)?df\w+_\d+$")


# CHAIN TRACE
# Scan data pins and scan outputs that a net reaches through buffers and inverters
def next_stops(design, net):
    stops = []
    seen = set()
    todo = [(net, 0)]
    while todo:
        net, parity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    stops.append(("PORT", pin, parity))
                continue
            if pin == "SCD":
                stops.append((instance, pin, parity))
                continue
            output, flip = structure.through(design, instance)
            if output is not None:
                following = design.pin_net(instance, output)
                if following is not None:
                    todo.append((following, parity ^ flip))
    return stops


def trace(design, chain):
    scan_in = f"scan_in[{chain}]"
    net = design.net(scan_in)
    flops = []
    parity = 0
    visited = set()
    while True:
        stops = next_stops(design, net)
        if len(stops) != 1:
            where = flops[-1] if flops else scan_in
            return flops, parity, f"{len(stops)} scan loads after {where}"
        instance, pin, flip = stops[0]
        parity ^= flip
        if instance == "PORT":
            if pin != f"scan_out[{chain}]":
                return flops, parity, f"ends on {pin}"
            return flops, parity, None
        if instance in visited:
            return flops, parity, f"loops at {instance}"
        visited.add(instance)
        flops.append(instance)
        output = "Q" if design.pin_net(instance, "Q") is not None else "Q_N"
        if output == "Q_N":
            parity ^= 1
        net = design.pin_net(instance, output)
        if net is None:
            return flops, parity, f"{instance} drives nothing"


# BENCH
BENCH = """`timescale 1ns/1ps

module scan_shift_bench;

  // CLOCK AND HELD INPUTS
  logic clock = 1'b0;
  always #{half_period} clock = ~clock;

{declarations}

{assignments}

  {top} dut (
{connections}
  );

  // PATTERN
  localparam int TOTAL = {total};
  localparam int LENGTH [{chains}] = '{{{lengths}}};
  localparam bit PARITY [{chains}] = '{{{parities}}};
  bit sent [{chains}][TOTAL];
  int compared [{chains}];
  int mismatches [{chains}];
  int first_mismatch [{chains}];
  logic [31:0] state;

  initial begin
    state = 32'h1d87_2b41;
    for (int n = 0; n < TOTAL; n++) begin
      for (int k = 0; k < {chains}; k++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        sent[k][n] = state[0];
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are read on the falling edge, away from the capturing edge.
  initial begin
    scan_in = '0;
    for (int k = 0; k < {chains}; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    for (int n = 0; n < TOTAL; n++) begin
      for (int k = 0; k < {chains}; k++)
        scan_in[k] = sent[k][n];
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < {chains}; k++) begin
        if (LENGTH[k] > 0 && n >= LENGTH[k] - 1) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][n - LENGTH[k] + 1] ^ PARITY[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = n;
          end
        end
      end
    end
    for (int k = 0; k < {chains}; k++)
      $display("SHIFT chain %0d length %0d compared %0d mismatches %0d first %0d",
               k, LENGTH[k], compared[k], mismatches[k], first_mismatch[k]);
    $display("SHIFT end");
    $finish;
  end

endmodule
"""

HELD_HIGH = ("RST_CORE_N", "RST_HOST_N", "RST_SMP_N", "scan_en", "test_mode")
CLOCKS = ("CK_CORE", "CK_HOST", "CK_SMP")


def port_buses(design):
    buses = {}
    for name, direction in design.ports.items():
        base = name.split("[")[0]
        buses.setdefault(base, [direction, 0])[1] += 1
    return buses


def write_bench(design, chains, path):
    buses = port_buses(design)
    declarations = []
    assignments = []
    for base, (direction, width) in buses.items():
        declarations.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{base};")
        if base in CLOCKS:
            assignments.append(f"  assign {base} = clock;")
        elif base in HELD_HIGH:
            assignments.append(f"  assign {base} = 1'b1;")
        elif direction == "input" and base != "scan_in":
            assignments.append(f"  assign {base} = '0;")
    text = BENCH.format(
        half_period=f"{PERIOD_NS / 2:g}", top=design.top, chains=CHAINS,
        declarations="\n".join(declarations), assignments="\n".join(assignments),
        connections=",\n".join(f"    .{base}({base})" for base in buses),
        total=max(len(chain["flops"]) for chain in chains) + EXTRA_BITS,
        lengths=", ".join(str(len(chain["flops"])) for chain in chains),
        parities=", ".join(str(chain["parity"]) for chain in chains))
    with open(path, "w") as bench:
        bench.write(text)


def prepare(arguments):
    design = structure.Netlist(arguments.netlist)
    chains = []
    for chain in range(CHAINS):
        flops, parity, fault = trace(design, chain)
        others = [f for f in flops if not SCAN_FLOP.search(design.master(f))]
        if others and fault is None:
            fault = f"{others[0]} is not a scan flop"
        chains.append({"chain": chain, "flops": flops, "parity": parity, "fault": fault,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
    scan_flops = [name for name, (master, _) in design.instances.items() if SCAN_FLOP.search(master)]
    chained = sum(len(chain["flops"]) for chain in chains)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.chains)), exist_ok=True)
    with open(arguments.chains, "w") as record:
        json.dump({"netlist": os.path.abspath(arguments.netlist), "scan_flops": len(scan_flops),
                   "chains": [{k: v for k, v in chain.items() if k != "flops"} | {"length": len(chain["flops"])}
                              for chain in chains]}, record, indent=1)
    write_bench(design, chains, arguments.bench)
    for chain in chains:
        state = "traced" if chain["fault"] is None else f"broken, {chain['fault']}"
        print(f"scan chain {chain['chain']} {CHAIN_CLOCKS[chain['chain']]} length {len(chain['flops'])} {state}")
    print(f"scan flops {len(scan_flops)} chained {chained}")


# REPORT
def report(arguments):
    with open(arguments.chains) as record:
        traced = json.load(record)
    results = {}
    finished = False
    if os.path.exists(arguments.log):
        with open(arguments.log, errors="replace") as log:
            for line in log:
                match = re.match(r"SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif line.startswith("SHIFT end"):
                    finished = True

    failed = 0
    for chain in traced["chains"]:
        number = chain["chain"]
        label = f"scan chain {number} {CHAIN_CLOCKS[number]} length {chain['length']}"
        if chain["fault"] is not None:
            print(f"{label} broken ({chain['fault']}) FAIL")
            failed += 1
            continue
        if number not in results or not finished:
            print(f"{label} no result from the simulation FAIL")
            failed += 1
            continue
        length, compared, mismatches, first = results[number]
        if length != chain["length"] or compared < EXTRA_BITS or mismatches:
            where = f", first at cycle {first}" if first >= 0 else ""
            print(f"{label} bits {compared} mismatches {mismatches}{where} FAIL")
            failed += 1
        else:
            print(f"{label} bits {compared} mismatches 0 PASS")

    chained = sum(chain["length"] for chain in traced["chains"])
    if chained != traced["scan_flops"]:
        print(f"scan flops {traced['scan_flops']} chained {chained} FAIL")
        failed += 1
    else:
        print(f"scan flops {traced['scan_flops']} chained {chained} PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--bench", required=True)
    bench.add_argument("--chains", required=True)
    result = commands.add_parser("report")
    result.add_argument("--chains", required=True)
    result.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        try:
            prepare(arguments)
        except (OSError, structure.NetlistError) as error:
            print(f"scan bench could not be written: {error} FAIL")
            return 1
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
