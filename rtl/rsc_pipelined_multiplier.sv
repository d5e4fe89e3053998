// Unsigned 16 by 16 multiplier in two pipeline stages.
module rsc_pipelined_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product        // two cycles after the operands
);

  logic [23:0] low_product;
  logic [23:0] high_product;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_product <= multiplicand * multiplier[7:0];
    high_product <= multiplicand * multiplier[15:8];
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= {8'd0, low_product} + {high_product, 8'd0};
  end

endmodule
