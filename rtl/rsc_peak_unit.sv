// Peak search, parabolic interpolation and quality of each pair, with the shift table behind them.
module rsc_peak_unit
  import rsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_centre_previous,
  output logic              table_ready,
  input  logic              centre_req,
  input  logic [9:0]        centre_index,
  output logic              centre_valid,
  output logic signed [7:0] centre,
  output logic              peak_ready,
  input  logic              pair_start,
  input  logic [9:0]        start_index,
  input  logic [39:0]       start_eref,
  input  logic [39:0]       start_emeas,
  input  logic signed [7:0] start_centre,
  input  logic              lag_valid,
  input  logic [5:0]        lag_number,
  input  logic [39:0]       lag_sum,
  output logic              result_valid,
  input  logic              result_ready,
  output logic [15:0]       result_shift,
  output logic [15:0]       result_quality,
  output logic [9:0]        result_index,
  output logic              dark_pair,
  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic [9:0]        tbl_index,
  input  logic [31:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [31:0]       tbl_rdata
);

  localparam int LAST_LAG = LAGS - 1;
  localparam int FRACTION_FIRST_STEP = 1;
  localparam int FRACTION_LAST_STEP = 6;
  localparam int QUALITY_FIRST_STEP = 5;
  localparam int QUALITY_LAST_STEP = 23;
  localparam int FINAL_STEP = 24;

  localparam logic signed [10:0] CENTRE_HIGH = 11'(CENTRE_LIMIT);
  localparam logic signed [10:0] CENTRE_LOW = -11'(CENTRE_LIMIT);

  function automatic logic signed [7:0] clamp_centre(input logic signed [10:0] value);
    if (value > CENTRE_HIGH) begin
      return CENTRE_HIGH[7:0];
    end else if (value < CENTRE_LOW) begin
      return CENTRE_LOW[7:0];
    end
    return value[7:0];
  endfunction

  // PAIR SLOTS
  // Two pairs at most are held: one collecting lags, one finishing or waiting at the result port.
  logic [1:0]        slot_used;
  logic [1:0]        slot_collected;   // final maximum known
  logic [1:0]        slot_written;     // written back or found dark
  logic [1:0]        slot_dark;
  logic [9:0]        slot_index [2];
  logic [39:0]       slot_eref [2];
  logic [39:0]       slot_emeas [2];
  logic signed [7:0] slot_centre [2];
  logic signed [7:0] slot_forward [2]; // centre that the next pair of this index takes
  logic              start_slot;
  logic              collect_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    rsc_pair_context u_context (
      .clk          (clk),
      .scan_en      (scan_en),
      .load         (pair_start && start_slot == 1'(slot)),
      .start_index  (start_index),
      .start_eref   (start_eref),
      .start_emeas  (start_emeas),
      .start_centre (start_centre),
      .index        (slot_index[slot]),
      .eref         (slot_eref[slot]),
      .emeas        (slot_emeas[slot]),
      .centre       (slot_centre[slot]),
      .dark         (slot_dark[slot])
    );
  end

  assign peak_ready = table_ready && !(slot_used[0] && slot_used[1]);

  // MAXIMUM
  logic        last_lag;
  logic [39:0] maximum;
  logic [5:0]  maximum_lag;
  logic [39:0] left_sum;
  logic [39:0] right_sum;

  assign last_lag = lag_valid && lag_number == 6'(LAST_LAG);

  rsc_peak_tracker u_tracker (
    .clk         (clk),
    .scan_en     (scan_en),
    .lag_valid   (lag_valid),
    .lag_number  (lag_number),
    .lag_sum     (lag_sum),
    .maximum     (maximum),
    .maximum_lag (maximum_lag),
    .left        (left_sum),
    .right       (right_sum)
  );

  // FINISH CONTROL
  logic       finish_busy;
  logic [4:0] finish_step;
  logic       finish_slot;
  logic       finish_done;
  logic       finish_decide;
  logic       finish_dark;
  logic       writeback_request;
  logic       dark_decide;
  logic       output_load;
  logic       output_slot;

  assign finish_done = finish_step == 5'(FINAL_STEP);
  assign finish_dark = slot_dark[finish_slot];
  assign finish_decide = finish_busy && finish_done && !slot_written[finish_slot];
  assign writeback_request = finish_decide && !finish_dark;
  assign dark_decide = finish_decide && finish_dark;
  assign output_load = finish_busy && finish_done && (!result_valid || result_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_busy <= 1'b0;
      finish_step <= '0;
      finish_slot <= 1'b0;
    end else if (last_lag) begin
      finish_busy <= 1'b1;
      finish_step <= '0;
      finish_slot <= collect_slot;
    end else if (output_load) begin
      finish_busy <= 1'b0;
    end else if (finish_busy && !finish_done) begin
      finish_step <= finish_step + 5'd1;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_collected <= '0;
      slot_written <= '0;
      start_slot <= 1'b0;
      collect_slot <= 1'b0;
    end else begin
      if (pair_start) begin
        slot_used[start_slot] <= 1'b1;
        slot_collected[start_slot] <= 1'b0;
        slot_written[start_slot] <= 1'b0;
        start_slot <= !start_slot;
      end
      if (last_lag) begin
        collect_slot <= !collect_slot;
      end
      if (finish_busy && finish_step == 5'd0) begin
        slot_collected[finish_slot] <= 1'b1;
      end
      if (finish_decide) begin
        slot_written[finish_slot] <= 1'b1;
      end
      if (result_valid && result_ready) begin
        slot_used[output_slot] <= 1'b0;
      end
    end
  end

  // FORWARD CENTRE
  // The centre that the table will give once this pair is written: L, or L + 1 where
  // C(L + 1) = C(L), since the parabola then lands exactly half a bin up.
  logic signed [8:0]  peak_lag_next;
  logic               window_edge_next;
  logic signed [10:0] forward_lag;

  assign peak_lag_next = 9'(slot_centre[finish_slot]) - 9'sd32 + 9'(maximum_lag);
  assign window_edge_next = maximum_lag == 6'd0 || maximum_lag == 6'(LAST_LAG);
  assign forward_lag = 11'(peak_lag_next) + 11'(right_sum == maximum && !window_edge_next);

  always_ff @(posedge clk) begin
    if (finish_busy && finish_step == 5'd0) begin
      slot_forward[finish_slot] <= clamp_centre(forward_lag);
    end
  end

  // FINISH DATA PATH
  // These registers run on a gated clock while a pair is being finished.
  logic               finish_clk;
  logic               window_edge;
  logic signed [8:0]  peak_lag;
  logic [39:0]        normalizer_input;
  logic [15:0]        normalized_mantissa;
  logic [5:0]         normalized_length;
  logic [15:0]        peak_mantissa;
  logic [5:0]         peak_length;
  logic [15:0]        eref_mantissa;
  logic [5:0]         eref_length;
  logic [15:0]        emeas_mantissa;
  logic [5:0]         emeas_length;
  logic [39:0]        numerator_magnitude; // |C(L-1) - C(L+1)|
  logic [40:0]        curvature_magnitude; // 2 C(L) - C(L-1) - C(L+1)
  logic               fraction_negative;
  logic               fraction_zero;       // window edge or flat top
  logic [15:0]        multiplicand;
  logic [15:0]        multiplier;
  logic [31:0]        product;
  logic [31:0]        peak_square;
  logic signed [7:0]  quality_exponent;    // 17 + 2 bits(C) - bits(E_ref) - bits(E_meas)
  logic               quality_saturated;
  logic               quality_load;
  logic [18:0]        quality_quotient;
  logic [5:0]         fraction_magnitude;

  rsc_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish_busy && !finish_done),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  // Normalize C(L) in step 0, E_ref in step 1 and E_meas in step 2.
  always_comb begin
    case (finish_step)
      5'd1: normalizer_input = slot_eref[finish_slot];
      5'd2: normalizer_input = slot_emeas[finish_slot];
      default: normalizer_input = maximum;
    endcase
  end

  rsc_normalizer u_normalizer (
    .value    (normalizer_input),
    .mantissa (normalized_mantissa),
    .length   (normalized_length)
  );

  // Step 0 reads the tracker, which may take the next pair's first lag at the end of it.
  // Away from the window edges the maximum rises above C(L-1) and is not below C(L+1), so
  // the curvature is negative and d64 takes the opposite sign of the numerator.
  always_ff @(posedge finish_clk) begin
    if (finish_step == 5'd0) begin
      if (left_sum >= right_sum) begin
        numerator_magnitude <= left_sum - right_sum;
      end else begin
        numerator_magnitude <= right_sum - left_sum;
      end
      fraction_negative <= left_sum > right_sum;
      curvature_magnitude <= 41'({maximum, 1'b0}) - 41'(left_sum) - 41'(right_sum);
      window_edge <= window_edge_next;
      peak_lag <= peak_lag_next;
      peak_mantissa <= normalized_mantissa;
      peak_length <= normalized_length;
    end
    if (finish_step == 5'd1) begin
      eref_mantissa <= normalized_mantissa;
      eref_length <= normalized_length;
    end
    if (finish_step == 5'd2) begin
      emeas_mantissa <= normalized_mantissa;
      emeas_length <= normalized_length;
    end
    if (finish_step == 5'd3) begin
      peak_square <= product;
      quality_exponent <= 8'sd17 + 8'({peak_length, 1'b0}) - 8'(eref_length) - 8'(emeas_length);
    end
  end

  // MULTIPLIER
  // C(L) squared enters in steps 1 and 2, E_ref times E_meas from step 3 on.
  assign multiplicand = finish_step < 5'd3 ? peak_mantissa : eref_mantissa;
  assign multiplier = finish_step < 5'd3 ? peak_mantissa : emeas_mantissa;

  rsc_pipelined_multiplier u_multiplier (
    .clk          (finish_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // PARABOLA DIVIDER
  // d64 = 64 num / (2 curvature) = 32 num / curvature, and |num| <= |curvature| at a true maximum.
  rsc_serial_divider #(
    .WIDTH          (42),
    .QUOTIENT_WIDTH (6)
  ) u_fraction_divider (
    .clk      (finish_clk),
    .clear    (finish_step == 5'd0),
    .step     (finish_step >= 5'(FRACTION_FIRST_STEP) && finish_step <= 5'(FRACTION_LAST_STEP)),
    .load     (finish_step == 5'(FRACTION_FIRST_STEP)),
    .dividend ({2'b00, numerator_magnitude}),
    .divisor  (curvature_magnitude),
    .quotient (fraction_magnitude)
  );

  // QUALITY DIVIDER
  // The mantissas are aligned to bit 15, so 2^16 C^2 / (E_ref E_meas) = P 2^g / (2 S) with P
  // and S in [2^30, 2^32) and g the quality exponent. The quotient bit of step s weighs
  // 2^(23 - s), so P enters in step 23 - g and the steps before it give zeros. Where g exceeds
  // 18 the quality saturates, and where it is negative the quality is zero.
  assign quality_load = 9'(quality_exponent) + 9'(finish_step) == 9'(QUALITY_LAST_STEP);
  assign quality_saturated = quality_exponent > 8'sd18 && peak_length != '0;

  rsc_serial_divider #(
    .WIDTH          (34),
    .QUOTIENT_WIDTH (19)
  ) u_quality_divider (
    .clk      (finish_clk),
    .clear    (finish_step == 5'd0),
    .step     (finish_step >= 5'(QUALITY_FIRST_STEP) && finish_step <= 5'(QUALITY_LAST_STEP)),
    .load     (quality_load),
    .dividend ({2'b00, peak_square}),
    .divisor  ({product, 1'b0}),
    .quotient (quality_quotient)
  );

  // FINAL RESULT
  logic signed [6:0] fraction;
  logic [15:0]       final_shift;
  logic [15:0]       final_quality;

  assign fraction_zero = window_edge || curvature_magnitude == '0;

  always_comb begin
    if (fraction_zero) begin
      fraction = '0;
    end else if (fraction_negative) begin
      fraction = -7'({1'b0, fraction_magnitude});
    end else begin
      fraction = 7'({1'b0, fraction_magnitude});
    end
  end

  always_comb begin
    if (finish_dark) begin
      final_shift = {{2{slot_centre[finish_slot][7]}}, slot_centre[finish_slot], 6'b000000};
      final_quality = '0;
    end else begin
      final_shift = {peak_lag[8], peak_lag, 6'b000000} + 16'(fraction);
      if (quality_saturated || quality_quotient[18:16] != '0) begin
        final_quality = 16'hffff;
      end else begin
        final_quality = quality_quotient[15:0];
      end
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_shift <= '0;
      result_quality <= '0;
      result_index <= '0;
      output_slot <= 1'b0;
      dark_pair <= 1'b0;
    end else begin
      dark_pair <= dark_decide;
      if (output_load) begin
        result_valid <= 1'b1;
        result_shift <= final_shift;
        result_quality <= final_quality;
        result_index <= slot_index[finish_slot];
        output_slot <= finish_slot;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // TABLE PORT 0
  // Write-back first, then host access, then the clear after reset. Host access and new pairs
  // both wait for table_ready, so the clear never has to yield.
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_CAPTURE,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic        host_grant;
  logic        host_macro;
  logic        clear_write;
  logic [8:0]  clear_address;
  logic [1:0]  port0_enable_next;
  logic        port0_write_next;
  logic [8:0]  port0_address_next;
  logic [31:0] port0_data_next;
  logic [1:0]  port0_enable;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;
  logic [31:0] table0_read0;
  logic [31:0] table1_read0;

  assign host_grant = host_state == HOST_IDLE && tbl_req && table_ready && !writeback_request;
  assign clear_write = !table_ready;

  always_comb begin
    port0_enable_next = '0;
    port0_write_next = 1'b0;
    port0_address_next = port0_address;
    port0_data_next = port0_data;
    if (writeback_request) begin
      port0_enable_next[slot_index[finish_slot][0]] = 1'b1;
      port0_write_next = 1'b1;
      port0_address_next = slot_index[finish_slot][9:1];
      port0_data_next = {final_shift, final_quality};
    end else if (host_grant) begin
      port0_enable_next[tbl_index[0]] = 1'b1;
      port0_write_next = tbl_write;
      port0_address_next = tbl_index[9:1];
      port0_data_next = tbl_wdata;
    end else if (clear_write) begin
      port0_enable_next = 2'b11;
      port0_write_next = 1'b1;
      port0_address_next = clear_address;
      port0_data_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= '0;
      port0_write <= 1'b0;
      port0_address <= '0;
      port0_data <= '0;
    end else begin
      port0_enable <= port0_enable_next;
      port0_write <= port0_write_next;
      port0_address <= port0_address_next;
      port0_data <= port0_data_next;
    end
  end

  // TABLE CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      table_ready <= 1'b0;
    end else if (clear_write) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == '1) begin
        table_ready <= 1'b1;
      end
    end
  end

  // HOST ACCESS
  // A read returns from the macro two cycles after it is sent. tbl_ack comes from the state
  // register, and the request still standing in that cycle is the one being acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_macro <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_grant) begin
            host_macro <= tbl_index[0];
            host_state <= tbl_write ? HOST_ACK : HOST_READ;
          end
        end
        HOST_READ: begin
          host_state <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          tbl_rdata <= host_macro ? table1_read0 : table0_read0;
          host_state <= HOST_ACK;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign tbl_ack = host_state == HOST_ACK;

  // CENTRE SERVICE
  typedef enum logic [2:0] {
    SERVICE_IDLE,
    SERVICE_FORWARD,
    SERVICE_READ,
    SERVICE_CAPTURE,
    SERVICE_CONVERT
  } service_state_t;

  service_state_t     service_state;
  logic               service_accept;
  logic [1:0]         slot_match;
  logic               match_found;
  logic               match_slot;
  logic               forward_slot;
  logic               lookup_conflict;
  logic               lookup_start;
  logic               lookup_macro;
  logic signed [15:0] lookup_shift;
  logic signed [16:0] rounded_shift;
  logic signed [10:0] table_centre;
  logic               answer;
  logic signed [7:0]  answer_value;
  logic [1:0]         port1_enable;
  logic [8:0]         port1_address;
  logic [31:0]        table0_read1;
  logic [31:0]        table1_read1;

  // A request waits out a pair_start cycle, so that a pair starting with the same index is seen.
  assign service_accept = service_state == SERVICE_IDLE && centre_req && !centre_valid
                          && table_ready && !pair_start;

  // The newest pair of this index that is not yet written back provides the centre.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_match
    assign slot_match[slot] = slot_used[slot] && !slot_written[slot]
                              && slot_index[slot] == centre_index;
  end

  assign match_found = slot_match != 2'b00;
  assign match_slot = slot_match[!start_slot] ? !start_slot : start_slot;

  // A lookup of the word that port 0 writes in this cycle goes one cycle later.
  assign lookup_conflict = port0_write_next && port0_enable_next[centre_index[0]]
                           && port0_address_next == centre_index[9:1];
  assign lookup_start = service_accept && cfg_centre_previous && !match_found && !lookup_conflict;

  assign rounded_shift = 17'(lookup_shift) + 17'sd32;
  assign table_centre = 11'(rounded_shift >>> 6);

  always_comb begin
    answer = 1'b0;
    answer_value = '0;
    case (service_state)
      SERVICE_IDLE: begin
        answer = service_accept && !cfg_centre_previous;
      end
      SERVICE_FORWARD: begin
        if (slot_dark[forward_slot]) begin
          answer = 1'b1;
          answer_value = slot_centre[forward_slot];
        end else if (slot_collected[forward_slot]) begin
          answer = 1'b1;
          answer_value = slot_forward[forward_slot];
        end
      end
      SERVICE_CONVERT: begin
        answer = 1'b1;
        answer_value = clamp_centre(table_centre);
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_state <= SERVICE_IDLE;
      forward_slot <= 1'b0;
      lookup_macro <= 1'b0;
      lookup_shift <= '0;
      port1_enable <= '0;
      port1_address <= '0;
      centre_valid <= 1'b0;
      centre <= '0;
    end else begin
      centre_valid <= answer;
      if (answer) begin
        centre <= answer_value;
      end
      port1_enable <= '0;
      if (lookup_start) begin
        port1_enable[centre_index[0]] <= 1'b1;
        port1_address <= centre_index[9:1];
        lookup_macro <= centre_index[0];
      end
      case (service_state)
        SERVICE_IDLE: begin
          if (service_accept && cfg_centre_previous && match_found) begin
            forward_slot <= match_slot;
            service_state <= SERVICE_FORWARD;
          end else if (lookup_start) begin
            service_state <= SERVICE_READ;
          end
        end
        SERVICE_FORWARD: begin
          if (answer) begin
            service_state <= SERVICE_IDLE;
          end
        end
        SERVICE_READ: begin
          service_state <= SERVICE_CAPTURE;
        end
        SERVICE_CAPTURE: begin
          lookup_shift <= lookup_macro ? table1_read1[31:16] : table0_read1[31:16];
          service_state <= SERVICE_CONVERT;
        end
        default: begin
          service_state <= SERVICE_IDLE;
        end
      endcase
    end
  end

  // TABLE MACROS
  rsc_sram_512x32 u_table0 (
    .clk   (clk),
    .en0   (port0_enable[0]),
    .we0   (port0_write),
    .addr0 (port0_address),
    .din0  (port0_data),
    .dout0 (table0_read0),
    .en1   (port1_enable[0]),
    .addr1 (port1_address),
    .dout1 (table0_read1)
  );

  rsc_sram_512x32 u_table1 (
    .clk   (clk),
    .en0   (port0_enable[1]),
    .we0   (port0_write),
    .addr0 (port0_address),
    .din0  (port0_data),
    .dout0 (table1_read0),
    .en1   (port1_enable[1]),
    .addr1 (port1_address),
    .dout1 (table1_read1)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!pair_start || peak_ready)
        else $error("pair started while the peak unit holds two pairs");
      assert (!last_lag || !finish_busy)
        else $error("last lag while the finish steps are busy");
      assert (!lag_valid || slot_used[collect_slot] || (pair_start && start_slot == collect_slot))
        else $error("lag without a started pair");
    end
  end

endmodule
