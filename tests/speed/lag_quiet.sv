// The lag correlator from one reset with every other input free, and the quiet cycles after lag 63.
module lag_quiet (
  input logic clock,
  input logic reset_n
);

  localparam int RESET_CYCLES = 1;

  // The peak unit's forward centre of survivor 20 needs the tracker's sums held up to finish step
  // 24 (mutant20_miter.sv), one cycle more than mutant 102 needs.
  localparam int QUIET_CYCLES = 24;

  logic [4:0] cycle = '0;
  logic [4:0] quiet;
  logic       lag_valid;
  logic [5:0] lag_number;

  always_ff @(posedge clock) begin
    if (cycle != '1) begin
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (lag_valid && lag_number == 6'd63) begin
      quiet <= 5'(QUIET_CYCLES);
    end else if (quiet != '0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // The correlator's other inputs are left open here, and the proof script gives them free values.
  rsc_lag_correlator u_correlator (
    .clk        (clock),
    .rst_n      (reset_n),
    .lag_valid  (lag_valid),
    .lag_number (lag_number)
  );

  // RESET
  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!reset_n);
    end
  end

  // SPACING
  always_comb begin
    assert (!(lag_valid && quiet != '0));
  end

endmodule
