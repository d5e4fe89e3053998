// Running maximum of a pair's lag sums with the sums on either side of it.
module rsc_peak_tracker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        lag_valid,
  input  logic [5:0]  lag_number,
  input  logic [39:0] lag_sum,
  output logic [39:0] maximum,
  output logic [5:0]  maximum_lag,
  output logic [39:0] left,          // sum one lag below the maximum
  output logic [39:0] right          // sum one lag above the maximum
);

  logic        gated_clk;
  logic [39:0] previous;
  logic        right_pending;
  logic        new_maximum;

  rsc_clock_gate u_gate (
    .clk       (clk),
    .enable    (lag_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Lag 0 always loads, so a tie keeps the lowest lag and no reset is needed.
  assign new_maximum = lag_number == 6'd0 || lag_sum > maximum;

  // MAXIMUM AND NEIGHBOURS
  always_ff @(posedge gated_clk) begin
    previous <= lag_sum;
    if (new_maximum) begin
      maximum <= lag_sum;
      maximum_lag <= lag_number;
      left <= previous;
      right_pending <= 1'b1;
    end else if (right_pending) begin
      right <= lag_sum;
      right_pending <= 1'b0;
    end
  end

endmodule
