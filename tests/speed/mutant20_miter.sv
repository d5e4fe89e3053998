// Peak unit of 3.1 and its copy with survivor 20's change from one reset, under the unit's rules.
module mutant20_miter (
  input logic       clock,
  input logic       reset_n,
  input logic       scan_en,
  input logic       pair_start,
  input logic       lag_valid,
  input logic [5:0] lag_number
);

  // The interface holds RST_CORE_N for at least 16 CK_CORE cycles. The proof assumes one, and the
  // reset is free after it, like every other input.
  localparam int RESET_CYCLES = 1;

  // The correlator sends no lag in the 24 cycles after lag 63 (lag_quiet.sby).
  localparam int QUIET_CYCLES = 24;

  // CENTRE_LIMIT of rsc_pkg; a change there fails the proof rather than passing it.
  localparam logic signed [10:0] CENTRE_HIGH = 11'sd96;
  localparam logic signed [10:0] CENTRE_LOW = -11'sd96;

  logic [4:0] cycle = '0;
  logic [4:0] quiet;
  logic       last_lag;
  logic [7:0] forward_next;
  logic       mismatch;

  // UNIT STATE
  // Paired signals of both copies, and each copy's forward centres
  logic               finish_busy;
  logic [4:0]         finish_step;
  logic               finish_slot;
  logic               collect_slot;
  logic               start_slot;
  logic [1:0]         slot_used;
  logic [1:0]         slot_collected;
  logic [1:0]         slot_written;
  logic               output_slot;
  logic               result_valid;
  logic signed [10:0] forward_lag;
  logic [15:0]        slot_forward_gold;
  logic [15:0]        slot_forward_gate;

  always_ff @(posedge clock) begin
    if (cycle != '1) begin
      cycle <= cycle + 5'd1;
    end
  end

  // LAG SPACING
  assign last_lag = lag_valid && lag_number == 6'd63;

  always_ff @(posedge clock) begin
    if (last_lag) begin
      quiet <= 5'(QUIET_CYCLES);
    end else if (quiet != '0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // The miter's other inputs are left open here, and the proof script gives them free values
  // that both copies see.
  unit_miter u_miter (
    .clk               (clock),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pair_start        (pair_start),
    .lag_valid         (lag_valid),
    .lag_number        (lag_number),
    .finish_busy       (finish_busy),
    .finish_step       (finish_step),
    .finish_slot       (finish_slot),
    .collect_slot      (collect_slot),
    .start_slot        (start_slot),
    .slot_used         (slot_used),
    .slot_collected    (slot_collected),
    .slot_written      (slot_written),
    .output_slot       (output_slot),
    .result_valid      (result_valid),
    .forward_lag       (forward_lag),
    .slot_forward_gold (slot_forward_gold),
    .slot_forward_gate (slot_forward_gate),
    .trigger           (mismatch)
  );

  // RESET AND START STATE
  // Both copies start from one state, which the solver chooses, except the forward centres, which
  // start free in each copy.
  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!reset_n);
    end
    if (cycle == '0) begin
      assume (!mismatch);
    end
  end

  // PAIRS AWAITING LAGS
  // Pairs started whose last lag has not come, which the correlator runs in the order of their
  // starts, 64 lags each.
  logic [1:0] awaiting;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      awaiting <= '0;
    end else begin
      awaiting <= awaiting + 2'(pair_start) - 2'(last_lag);
    end
  end

  // FUNCTIONAL MODE AND NEIGHBOURS
  // With scan_en high every clock gate is open, and the tracker would take lag_sum in the quiet
  // cycles. In shift every flop takes its scan input instead, which the RTL does not model, and
  // the bench keeps scan_en low. The neighbours give the lag spacing and keep the rules that the
  // unit's own checks state: a pair starts only into a free slot, lags come only for a started
  // pair, and no last lag comes while a finish runs. The start rule leaves out peak_ready's table
  // term, so that pairs may start before the table's clear ends, 512 cycles after reset. The lag
  // rule is the correlator's, stronger than the unit's check: a started pair whose last lag has
  // not come, where the check asks only for a used slot, which a pair waiting at the result port
  // still holds.
  always_comb begin
    assume (!scan_en);
    assume (!(lag_valid && quiet != '0));
    if (reset_n) begin
      assume (!pair_start || slot_used != 2'b11);
      assume (!lag_valid || awaiting != '0 || pair_start);
      assume (!last_lag || !finish_busy);
    end
  end

  // EQUIVALENCE
  // Every paired signal, and each slot's forward centre while the slot can give it.
  always_comb begin
    assert (!mismatch);
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_collected[slot] && !slot_written[slot]) begin
        assert (slot_forward_gold[8*slot +: 8] == slot_forward_gate[8*slot +: 8]);
      end
    end
  end

  // SLOT INVARIANTS
  // Each used slot holds one pair, awaiting its lags, in its finish or with its result waiting
  // at the port. Pairs start into the slot that the next last lag finishes once no pair awaits
  // its lags.
  always_comb begin
    if (reset_n) begin
      assert (awaiting <= 2'd2);
      assert (2'(slot_used[0]) + 2'(slot_used[1]) == awaiting + 2'(finish_busy) + 2'(result_valid));
      if (slot_used != 2'b11) begin
        assert (!slot_used[start_slot]);
      end
      if (result_valid) begin
        assert (slot_used[output_slot]);
        assert (!finish_busy || output_slot != finish_slot);
      end
      if (finish_busy) begin
        assert (slot_used[finish_slot]);
        assert (finish_slot != collect_slot);
        assert (finish_step <= 5'd24);
      end
      if (awaiting == 2'd0) begin
        assert (start_slot == collect_slot);
      end
      if (awaiting == 2'd1) begin
        assert (start_slot != collect_slot && slot_used[collect_slot]);
        assert (!result_valid || output_slot != collect_slot);
      end
      if (awaiting == 2'd2) begin
        assert (start_slot == collect_slot && slot_used == 2'b11);
      end
    end
  end

  // FORWARD INVARIANTS
  // A slot collected and not written back is the one in its finish. The finish runs one step a
  // cycle in the quiet cycles after lag 63, so the maximum, its neighbours and the slot's centre
  // hold from step 0 to step 23, and the copy reloads slot 0's forward centre in each of them
  // from the same forward lag.
  always_comb begin
    forward_next = forward_lag > CENTRE_HIGH ? CENTRE_HIGH[7:0] : forward_lag < CENTRE_LOW ? CENTRE_LOW[7:0]
                 : forward_lag[7:0];
    if (reset_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_collected[slot] && !slot_written[slot] && finish_slot == 1'(slot)) begin
          assert (finish_busy);
        end
      end
      if (finish_busy && finish_step <= 5'd23) begin
        assert (quiet == 5'(QUIET_CYCLES) - finish_step);
      end
      if (finish_busy && !finish_slot && finish_step >= 5'd1 && finish_step <= 5'd24 && slot_collected[0]
          && !slot_written[0]) begin
        assert (slot_forward_gate[7:0] == forward_next);
      end
    end
  end

endmodule
