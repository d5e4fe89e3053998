"""Write the strict SRAM simulation model of release 2.2 from the quiet kit model.

Release 2.2 clocks each macro port through its own clock gate, so a port's clock rises only on
edges where the port is enabled. The strict model of releases 1.1 to 2.1 arms only after clk1 has
risen once with csb1 high, which never happens behind a gate, and compares the ports with the
registers of port 0's last edge, which behind a gate may be far in the past. This model instead
keeps, for each port, the time and word of its last enabled edge: a port 1 read and a port 0 write
of one word whose edges lie less than SAME_EDGE_NS apart came from one CK_CORE edge, which the
macro leaves undefined, and raise an error. It needs no idle cycle first, so it holds from reset,
and a read of a word long after its write is not flagged.
"""
import argparse
import re

CHECK = """
  // SAME-EDGE CHECK (strict model of release 2.2, written by scripts/sram_model_lp.py)
  // The macro leaves a port 1 read undefined where port 0 writes that word at the same edge. Each
  // port keeps the time and word of its last enabled edge; edges less than SAME_EDGE_NS apart
  // belong to one clock edge of the block. Armed from time zero, behind gated port clocks too.
  parameter real SAME_EDGE_NS = 1.0;
  realtime port0_write_time = -1.0e9;
  realtime port1_read_time = -1.0e9;
  reg [ADDR_WIDTH-1:0] port0_write_word = 0;
  reg [ADDR_WIDTH-1:0] port1_read_word = 0;

  always @(posedge clk0) begin
    if (csb0 === 1'b0 && web0 === 1'b0) begin
      port0_write_time = $realtime;
      port0_write_word = addr0;
      if ($realtime - port1_read_time < SAME_EDGE_NS && port1_read_word == addr0)
        $error("%m: word %0d written on port 0 and read on port 1 at one edge", addr0);
    end
  end

  always @(posedge clk1) begin
    if (csb1 === 1'b0) begin
      port1_read_time = $realtime;
      port1_read_word = addr1;
      if ($realtime - port0_write_time < SAME_EDGE_NS && port0_write_word == addr1)
        $error("%m: word %0d written on port 0 and read on port 1 at one edge", addr1);
    end
  end

endmodule
"""

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="the quiet kit model")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.model).read()
if "module sky130_sram_2kbyte_1rw1r_32x512_8" not in text:
    raise SystemExit(f"{arguments.model} is not the model of sky130_sram_2kbyte_1rw1r_32x512_8")
if "port1_idle_seen" in text:
    raise SystemExit(f"{arguments.model} is already a strict model; give the quiet kit model")
text, count = re.subn(r"^endmodule\s*$", CHECK.strip("\n") + "\n", text, flags=re.M)
if count != 1:
    raise SystemExit(f"{arguments.model} has {count} endmodule lines, not one")
with open(arguments.out, "w") as file:
    file.write("// Strict model of release 2.2: the kit's quiet model with the same-edge check at its end.\n")
    file.write(text)
print(f"wrote {arguments.out}")
