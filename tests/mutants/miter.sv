// Original and mutated unit from one reset, with every other input free and shared.
module mutant_miter (
  input logic clock,
  input logic reset_n
);

  // The interface holds RST_CORE_N for at least 16 CK_CORE cycles. The proof assumes one, and the
  // reset is free after it, like every other input.
  localparam int RESET_CYCLES = 1;

  logic [4:0] cycle = '0;
  logic       mismatch;

  always_ff @(posedge clock) begin
    if (cycle != '1) begin
      cycle <= cycle + 5'd1;
    end
  end

  // The miter's other inputs are left open here, and the proof script gives them free values
  // that both copies see.
  unit_miter u_miter (
    .clk     (clock),
    .rst_n   (reset_n),
    .trigger (mismatch)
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

  // EQUIVALENCE
  always_comb begin
    assert (!mismatch);
  end

endmodule
