// Detector: two amplitude lanes by a pipelined square root, and the energy of each spectrum.
module rsc_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        xing_clear,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_type,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_bad,
  input  logic [9:0]  word_index,
  output logic        amp_valid,
  output logic [31:0] amp_data,
  output logic        amp_type,
  output logic        amp_first,
  output logic        amp_last,
  output logic        amp_bad,
  output logic [9:0]  amp_index,
  output logic [39:0] amp_energy
);

  localparam int STAGES = 11;                     // registers ahead of the outputs
  localparam int TAG_BITS = 14;
  localparam int DIGITS = 8;                      // two root bits each
  localparam int FIRST_BIT = 1;
  localparam int LAST_BIT = 2;
  localparam int BAD_BIT = 3;

  // CLOCK GATE
  logic [STAGES:1] valid;
  logic            pipeline_enable;
  logic            gated_clk;

  assign pipeline_enable = word_valid | (|valid);

  rsc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // VALID AND TAGS
  logic [TAG_BITS-1:0] tags [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (xing_clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], word_valid};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        tags[stage] <= '0;
      end
    end else begin
      if (word_valid) begin
        tags[1] <= {word_index, word_bad, word_last, word_first, word_type};
      end
      for (int stage = 2; stage <= STAGES; stage++) begin
        tags[stage] <= tags[stage-1];
      end
    end
  end

  // CAPTURE
  logic [63:0] capture_data;

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      capture_data <= word_data;
    end
  end

  // PARTIAL PRODUCTS
  // Each value is split into a signed high byte and an unsigned low byte. A byte b = 2m + b0 has
  // b * b = 4 m (m + b0) + b0, so the always-zero bit 1 of each square is never stored.
  logic [12:0]        high_quarter [4];
  logic [13:0]        low_quarter [4];
  logic [3:0]         high_odd;
  logic [3:0]         low_odd;
  logic signed [15:0] cross_product [4];
  logic signed [12:0] high_half [4];
  logic signed [12:0] high_half_up [4];
  logic [13:0]        low_half [4];
  logic [13:0]        low_half_up [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      high_half[v] = 13'($signed(capture_data[16*v+9 +: 7]));
      high_half_up[v] = high_half[v] + 13'(capture_data[16*v+8]);
      low_half[v] = 14'(capture_data[16*v+1 +: 7]);
      low_half_up[v] = low_half[v] + 14'(capture_data[16*v]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      high_quarter[v] <= high_half[v] * high_half_up[v];
      low_quarter[v] <= low_half[v] * low_half_up[v];
      high_odd[v] <= capture_data[16*v+8];
      low_odd[v] <= capture_data[16*v];
      cross_product[v] <= $signed(capture_data[16*v+8 +: 8]) * $signed({1'b0, capture_data[16*v +: 8]});
    end
  end

  // SQUARES
  // Bits 30 to 2 of each square, whose bit 1 is zero and bit 0 the value's own bit 0.
  logic [28:0] square_upper [4];
  logic [3:0]  square_odd;

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      square_upper[v] <= {high_quarter[v], 1'b0, high_odd[v], low_quarter[v]} + {{6{cross_product[v][15]}}, cross_product[v], 7'b0};
    end
    square_odd <= low_odd;
  end

  // POWER
  logic [31:0] power [2];

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      power[lane] <= {1'b0, square_upper[2*lane], 1'b0, square_odd[2*lane]} + {1'b0, square_upper[2*lane+1], 1'b0, square_odd[2*lane+1]};
    end
  end

  // POWER SUM
  // The spectrum energy is the sum of the powers less the sum of the root remainders. The final
  // power sum is held only until the next last word, which is safe because a good spectrum has 128 words.
  logic [39:0] power_total;
  logic [39:0] power_total_next;
  logic [39:0] power_final;                       // power sum of the last complete spectrum

  assign power_total_next = (tags[4][FIRST_BIT] ? 40'd0 : power_total) + 40'(power[0]) + 40'(power[1]);

  always_ff @(posedge gated_clk) begin
    if (valid[4] && !tags[4][BAD_BIT]) begin
      power_total <= power_total_next;
      if (tags[4][LAST_BIT]) begin
        power_final <= power_total_next;
      end
    end
  end

  // FIRST ROOT DIGIT
  logic [1:0] leading_digit [2];
  logic [2:0] leading_remainder [2];
  logic [3:0] leading_triple [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (power[lane][31:28] >= 4'd9) begin
        leading_digit[lane] = 2'd3;
      end else if (power[lane][31:28] >= 4'd4) begin
        leading_digit[lane] = 2'd2;
      end else if (power[lane][31:28] >= 4'd1) begin
        leading_digit[lane] = 2'd1;
      end else begin
        leading_digit[lane] = 2'd0;
      end
      leading_remainder[lane] = 3'(power[lane][31:28] - leading_digit[lane] * leading_digit[lane]);
      leading_triple[lane] = 4'(3 * leading_digit[lane] + 1);
    end
  end

  // ROOT DIGITS
  // Digit k compares the remainder with the trials for 1, 2 and 3 in parallel, with triple holding 3 * root + 1.
  for (genvar k = 1; k < DIGITS; k++) begin : gen_digit
    logic [2*k-1:0]  root_in [2];
    logic [2*k:0]    remainder_in [2];
    logic [2*k+1:0]  triple_in [2];
    logic [3:0]      nibble [2];
    logic [2*k+1:0]  root [2];
    logic [2*k+2:0]  remainder [2];

    if (k == 1) begin : gen_source
      for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        assign root_in[lane] = leading_digit[lane];
        assign remainder_in[lane] = leading_remainder[lane];
        assign triple_in[lane] = leading_triple[lane];
        assign nibble[lane] = power[lane][27:24];
      end
    end else begin : gen_source
      for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        assign root_in[lane] = gen_digit[k-1].root[lane];
        assign remainder_in[lane] = gen_digit[k-1].remainder[lane];
        assign triple_in[lane] = gen_digit[k-1].gen_next.triple[lane];
        assign nibble[lane] = gen_digit[k-1].gen_next.rest[lane][31-4*k -: 4];
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : gen_root_lane
      logic [2*k+4:0] extended;
      logic [2*k+4:0] subtrahend [1:3];
      logic [2*k+2:0] difference [1:3];
      logic [1:0]     digit;

      assign extended = {remainder_in[lane], nibble[lane]};
      assign subtrahend[1] = (2*k+5)'({root_in[lane], 3'b001});
      assign subtrahend[2] = (2*k+5)'({root_in[lane], 4'b0100});
      assign subtrahend[3] = {triple_in[lane], 3'b001};

      for (genvar d = 1; d <= 3; d++) begin : gen_trial
        assign difference[d] = extended[2*k+2:0] - subtrahend[d][2*k+2:0];
      end

      always_comb begin
        if (extended >= subtrahend[3]) begin
          digit = 2'd3;
        end else if (extended >= subtrahend[2]) begin
          digit = 2'd2;
        end else if (extended >= subtrahend[1]) begin
          digit = 2'd1;
        end else begin
          digit = 2'd0;
        end
      end

      // The new remainder is below 2 * root + 1, so its low bits are enough.
      always_ff @(posedge gated_clk) begin
        root[lane] <= {root_in[lane], digit};
        case (digit)
          2'd3: remainder[lane] <= difference[3];
          2'd2: remainder[lane] <= difference[2];
          2'd1: remainder[lane] <= difference[1];
          default: remainder[lane] <= extended[2*k+2:0];
        endcase
      end
    end

    if (k < DIGITS - 1) begin : gen_next
      logic [2*k+3:0]  triple [2];
      logic [27-4*k:0] rest [2];                  // power bits not yet used

      for (genvar lane = 0; lane < 2; lane++) begin : gen_triple_lane
        always_ff @(posedge gated_clk) begin
          case (gen_root_lane[lane].digit)
            2'd3: triple[lane] <= {triple_in[lane] + 1'b1, 2'b10};
            2'd2: triple[lane] <= {triple_in[lane], 2'b11};
            2'd1: triple[lane] <= {triple_in[lane], 2'b00};
            default: triple[lane] <= {triple_in[lane] - 1'b1, 2'b01};
          endcase
        end
      end

      if (k == 1) begin : gen_rest
        always_ff @(posedge gated_clk) begin
          for (int lane = 0; lane < 2; lane++) begin
            rest[lane] <= power[lane][23:0];
          end
        end
      end else begin : gen_rest
        always_ff @(posedge gated_clk) begin
          for (int lane = 0; lane < 2; lane++) begin
            rest[lane] <= gen_digit[k-1].gen_next.rest[lane][27-4*k:0];
          end
        end
      end
    end
  end

  // REMAINDER SUM AND OUTPUTS
  logic [16:0] final_remainder [2];
  logic [24:0] remainder_total;
  logic [24:0] remainder_base;

  assign final_remainder[0] = gen_digit[DIGITS-1].remainder[0];
  assign final_remainder[1] = gen_digit[DIGITS-1].remainder[1];
  assign remainder_base = tags[STAGES][FIRST_BIT] ? 25'd0 : remainder_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_valid <= 1'b0;
    end else begin
      amp_valid <= valid[STAGES] & ~xing_clear;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      {amp_index, amp_bad, amp_last, amp_first, amp_type} <= '0;
    end else begin
      {amp_index, amp_bad, amp_last, amp_first, amp_type} <= tags[STAGES];
    end
  end

  always_ff @(posedge gated_clk) begin
    amp_data <= {gen_digit[DIGITS-1].root[1], gen_digit[DIGITS-1].root[0]};
    if (valid[STAGES] && !tags[STAGES][BAD_BIT]) begin
      remainder_total <= remainder_base + 25'(final_remainder[0]) + 25'(final_remainder[1]);
      if (tags[STAGES][LAST_BIT]) begin
        amp_energy <= power_final - 40'(remainder_base) - 40'(final_remainder[0]) - 40'(final_remainder[1]);
      end
    end
  end

endmodule
