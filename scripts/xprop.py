#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as structure

CONTROL_OUTPUTS = ["in_credit", "res_valid", "reg_ack"]
DATA_OUTPUTS = ["reg_rdata", "res_shift", "res_quality", "res_index"]
OUTPUT_CLOCKS = {"in_credit": "smp", "res_valid": "host", "reg_ack": "host", "reg_rdata": "host",
                 "res_shift": "host", "res_quality": "host", "res_index": "host"}
RESET_CYCLES = 40                     # CK_CORE cycles with every reset asserted
SETTLE_CYCLES = 20                    # cycles of each clock after the release before sampling
RUN_CYCLES = 1000                     # CK_CORE cycles after the release, past the table clear
IDENTITY_PREFIX = "525343"            # ID register, upper three bytes
SAMPLE_AHEAD_NS = 0.5                 # outputs are read this long before their clock's rising edge

# BENCH
# CK_HOST is CK_CORE divided by two with rising edges together, and CK_SMP runs apart at 10 ns.
# The host reads every register from the first CK_HOST cycle on, so an acknowledge that comes up
# unknown after reset locks itself through the access decode and is seen.
BENCH = """`timescale 1ns/1ps

module xprop_bench;

{declarations}

  // CLOCKS
  localparam realtime CORE_HALF = 6.667;
  localparam realtime SMP_HALF = 5.0;

  initial begin
    CK_CORE = 1'b0;
    CK_HOST = 1'b0;
    forever begin
      #(CORE_HALF);
      CK_CORE = 1'b1;
      CK_HOST = ~CK_HOST;
      #(CORE_HALF);
      CK_CORE = 1'b0;
    end
  end

  initial begin
    CK_SMP = 1'b0;
    #1.3;
    forever begin
      #(SMP_HALF) CK_SMP = ~CK_SMP;
    end
  end

  // HELD INPUTS
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;
  assign in_bin = '0;
  assign in_valid = 1'b0;
  assign in_last = 1'b0;
  assign in_type = 1'b0;
  assign in_index = '0;
  assign res_ready = 1'b1;
  assign reg_write = 1'b0;
  assign reg_wdata = '0;

  {top} dut (
{connections}
  );

  // RESETS
  bit released = 1'b0;

  initial begin
    RST_CORE_N = 1'b0;
    RST_HOST_N = 1'b0;
    RST_SMP_N = 1'b0;
    repeat ({reset_cycles}) @(posedge CK_CORE);
    #3.1;
    RST_CORE_N = 1'b1;
    RST_HOST_N = 1'b1;
    RST_SMP_N = 1'b1;
    released = 1'b1;
    repeat ({run_cycles}) @(posedge CK_CORE);
    #1;
{summary}
    $display("XPROP activity acknowledges %0d credits %0d identity %h", acknowledges, credits, identity);
    $display("XPROP end");
    $finish;
  end

  // HOST READS
  logic [7:0] address = 8'h00;

  assign reg_req = 1'b1;
  assign reg_addr = address;

  int acknowledges = 0;
  int credits = 0;
  logic [31:0] identity = 'x;

  always @(negedge CK_HOST) begin
    if (reg_ack === 1'b1) begin
      acknowledges++;
      if (address == 8'h00)
        identity = reg_rdata;
      address <= address == 8'h28 ? 8'h00 : address + 8'h04;
    end
  end

  always @(negedge CK_SMP) begin
    if (in_credit === 1'b1)
      credits++;
  end

  // SAMPLING
  int core_edges = 0;
  int host_edges = 0;
  int smp_edges = 0;

  always @(posedge CK_CORE) if (released) core_edges++;
  always @(posedge CK_HOST) if (released) host_edges++;
  always @(posedge CK_SMP) if (released) smp_edges++;

{samplers}

endmodule
"""

SAMPLER = """  int {name}_samples = 0;
  int {name}_unknown = 0;
  realtime {name}_first = -1.0;

  always @(negedge CK_{clock_upper}) begin
    #({half} - {ahead});
    if ({clock}_edges >= {settle}) begin
      {name}_samples++;
      if ($isunknown({name})) begin
        {name}_unknown++;
        if ({name}_first < 0.0)
          {name}_first = $realtime;
      end
    end
  end
"""

HALF_PERIODS = {"core": "CORE_HALF", "host": "2 * CORE_HALF", "smp": "SMP_HALF"}


def write_bench(design, path):
    buses = {}
    for name, direction in design.ports.items():
        base = name.split("[")[0]
        buses.setdefault(base, [direction, 0])[1] += 1
    missing = [name for name in CONTROL_OUTPUTS + DATA_OUTPUTS if name not in buses]
    if missing:
        raise structure.NetlistError(f"the netlist has no port {', '.join(missing)}")

    declarations = []
    for base, (direction, width) in buses.items():
        declarations.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{base};")
    samplers = []
    summary = []
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        clock = OUTPUT_CLOCKS[name]
        samplers.append(SAMPLER.format(name=name, clock=clock, clock_upper=clock.upper(),
                                       half=HALF_PERIODS[clock], ahead=SAMPLE_AHEAD_NS, settle=SETTLE_CYCLES))
        summary.append(f'    $display("XPROP output {name} samples %0d unknown %0d first %0.3f", '
                       f"{name}_samples, {name}_unknown, {name}_first);")
    text = BENCH.format(top=design.top, declarations="\n".join(declarations),
                        connections=",\n".join(f"    .{base}({base})" for base in buses),
                        reset_cycles=RESET_CYCLES, run_cycles=RUN_CYCLES,
                        summary="\n".join(summary), samplers="\n".join(samplers))
    with open(path, "w") as bench:
        bench.write(text)


# REPORT
def report(log_path):
    results = {}
    activity = None
    finished = False
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as log:
            for line in log:
                match = re.match(r"XPROP output (\w+) samples (\d+) unknown (\d+) first (\S+)", line)
                if match:
                    results[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
                elif line.startswith("XPROP activity"):
                    words = line.split()
                    activity = (int(words[3]), int(words[5]), words[7].lower())
                elif line.startswith("XPROP end"):
                    finished = True

    failed = 0
    least = RUN_CYCLES // 4
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        kind = "control" if name in CONTROL_OUTPUTS else "data"
        if not finished or name not in results:
            print(f"xprop {kind} {name} no result from the simulation FAIL")
            failed += 1
            continue
        samples, unknown, first = results[name]
        if unknown:
            print(f"xprop {kind} {name} samples {samples} unknown {unknown} first at {first:.1f} ns FAIL")
            failed += 1
        elif samples < least:
            print(f"xprop {kind} {name} samples {samples}, fewer than {least} FAIL")
            failed += 1
        else:
            print(f"xprop {kind} {name} samples {samples} unknown 0 PASS")

    # A bench that never reaches the host or the credit return proves nothing about the outputs.
    if activity is None:
        print("xprop activity no result from the simulation FAIL")
        failed += 1
    else:
        acknowledges, credits, identity = activity
        state = "PASS" if acknowledges > 0 and credits > 0 and identity.startswith(IDENTITY_PREFIX) else "FAIL"
        failed += state == "FAIL"
        print(f"xprop activity acknowledges {acknowledges} credits {credits} identity {identity} {state}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--bench", required=True)
    result = commands.add_parser("report")
    result.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        try:
            design = structure.Netlist(arguments.netlist)
            os.makedirs(os.path.dirname(os.path.abspath(arguments.bench)), exist_ok=True)
            write_bench(design, arguments.bench)
        except (OSError, structure.NetlistError) as error:
            print(f"xprop bench could not be written: {error} FAIL")
            return 1
        return 0
    return report(arguments.log)


if __name__ == "__main__":
    sys.exit(main())
