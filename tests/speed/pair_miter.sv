// Two copies of a unit from one reset, with every other input free and shared.
module pair_proof_miter (
  input logic clock,
  input logic reset_n
);

  // Each reset pin stays low for at least 16 CK_CORE cycles. The proof assumes one cycle of the
  // unit's clock, and the reset is free after it, like every other input.
  localparam int RESET_CYCLES = 1;

  logic [4:0] cycle = '0;
  logic       mismatch;

  always_ff @(posedge clock) begin
    if (cycle != '1) begin
      cycle <= cycle + 5'd1;
    end
  end

  // The proof script renames the unit's clock and reset to clk and rst_n, and gives the miter's
  // other inputs free values that both copies see.
  unit_miter u_miter (
    .clk     (clock),
    .rst_n   (reset_n),
    .trigger (mismatch)
  );

  // RESET AND START STATE
  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!reset_n);
    end
    if (cycle == '0) begin
      assume (!mismatch);
    end
  end

  // PAIRED SIGNALS EQUAL
  always_comb begin
    assert (!mismatch);
  end

endmodule
