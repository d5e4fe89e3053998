// Restoring divider that produces one quotient bit a cycle, most significant first.
module rsc_serial_divider #(
  parameter int WIDTH = 34,
  parameter int QUOTIENT_WIDTH = 19
) (
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      step,
  input  logic                      load,      // take the dividend in this step
  input  logic [WIDTH-1:0]          dividend,  // below twice the divisor
  input  logic [WIDTH-2:0]          divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] partial;
  logic [WIDTH:0]   difference;
  logic [WIDTH-1:0] kept;
  logic             fits;

  // COMPARE AND SUBTRACT
  assign partial = load ? dividend : remainder;
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign fits = !difference[WIDTH];
  assign kept = fits ? difference[WIDTH-1:0] : partial;

  // ITERATION
  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
      quotient <= '0;
    end else if (step) begin
      remainder <= {kept[WIDTH-2:0], 1'b0};
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
