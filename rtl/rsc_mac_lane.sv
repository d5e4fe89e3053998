// One multiply-accumulate lane of the lag correlator with its drain register.
module rsc_mac_lane (
  input  logic        clk,
  input  logic [15:0] meas_amplitude,
  input  logic [15:0] ref_amplitude,
  input  logic        first,        // product of a pass's first bin
  input  logic        dump,
  input  logic        shift,
  input  logic [39:0] shadow_in,    // shadow of the next lane up
  output logic [39:0] shadow
);

  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] product;
  logic [39:0] accumulator;

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_low <= meas_amplitude * ref_amplitude[7:0];
    product_high <= meas_amplitude * ref_amplitude[15:8];
  end

  always_ff @(posedge clk) begin
    product <= {8'd0, product_low} + {product_high, 8'd0};
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (first) begin
      accumulator <= {8'd0, product};
    end else begin
      accumulator <= accumulator + {8'd0, product};
    end
  end

  // SHADOW AND DRAIN
  always_ff @(posedge clk) begin
    if (dump) begin
      shadow <= accumulator;
    end else if (shift) begin
      shadow <= shadow_in;
    end
  end

endmodule
