// Index, energies and centre of one started pair, in clock-gated registers.
module rsc_pair_context (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [9:0]        start_index,
  input  logic [39:0]       start_eref,
  input  logic [39:0]       start_emeas,
  input  logic signed [7:0] start_centre,
  output logic [9:0]        index,
  output logic [39:0]       eref,
  output logic [39:0]       emeas,
  output logic signed [7:0] centre,
  output logic              dark
);

  logic gated_clk;

  rsc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    index <= start_index;
    eref <= start_eref;
    emeas <= start_emeas;
    centre <= start_centre;
    dark <= start_eref == '0 || start_emeas == '0;
  end

endmodule
