// Clock gate that passes its clock in every cycle, for the ungated copy of a unit.
module rsc_clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
