// Original and mutated peak unit from one reset, in functional mode, with the lag stream's spacing.
module mutant102_miter (
  input logic       clock,
  input logic       reset_n,
  input logic       scan_en,
  input logic       lag_valid,
  input logic [5:0] lag_number
);

  // The interface holds RST_CORE_N for at least 16 CK_CORE cycles. The proof assumes one, and the
  // reset is free after it, like every other input.
  localparam int RESET_CYCLES = 1;

  // The correlator sends no lag in the 23 cycles after lag 63 (lag_spacing.sby), so the tracker
  // holds its sums from finish step 0 to step 23.
  localparam int QUIET_CYCLES = 23;

  logic [4:0] cycle = '0;
  logic [4:0] quiet;
  logic       mismatch;

  always_ff @(posedge clock) begin
    if (cycle != '1) begin
      cycle <= cycle + 5'd1;
    end
  end

  // LAG SPACING
  always_ff @(posedge clock) begin
    if (lag_valid && lag_number == 6'd63) begin
      quiet <= 5'(QUIET_CYCLES);
    end else if (quiet != '0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // The miter's other inputs are left open here, and the proof script gives them free values
  // that both copies see.
  unit_miter u_miter (
    .clk        (clock),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .lag_valid  (lag_valid),
    .lag_number (lag_number),
    .trigger    (mismatch)
  );

  // RESET AND START STATE
  // Both copies start from one state, which the solver chooses, except the mutated register, which
  // starts free in each copy.
  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!reset_n);
    end
    if (cycle == '0) begin
      assume (!mismatch);
    end
  end

  // FUNCTIONAL MODE AND LAG SPACING
  // With scan_en high every clock gate is open, and the mutant would load the sign while the result
  // waits at the final step. In shift every flop takes its scan input instead, which the RTL does
  // not model, and the bench keeps scan_en low.
  always_comb begin
    assume (!scan_en);
    assume (!(lag_valid && quiet != '0));
  end

  // EQUIVALENCE
  always_comb begin
    assert (!mismatch);
  end

endmodule
