// Lag correlator: read sequencer, reference delay lines and the multiply-accumulate lanes.
module rsc_lag_correlator
  import rsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              table_ready,
  input  logic              cfg_enable,
  output logic              busy,

  // PAIR QUEUE
  input  logic              pair_valid,
  input  logic [3:0]        pair_slot,
  input  logic [9:0]        pair_index,
  input  logic [39:0]       pair_eref,
  input  logic [39:0]       pair_emeas,
  output logic              pair_take,
  output logic              slot_release,
  output logic [3:0]        release_slot,

  // READ STREAMS
  output logic              ref_rd_en,
  output logic [3:0]        ref_rd_slot,
  output logic [6:0]        ref_rd_word,
  input  logic [31:0]       ref_rd_data,
  output logic              meas_rd_en,
  output logic [3:0]        meas_rd_slot,
  output logic [6:0]        meas_rd_word,
  input  logic [31:0]       meas_rd_data,

  // CENTRE SERVICE
  output logic              centre_req,
  output logic [9:0]        centre_index,
  input  logic              centre_valid,
  input  logic signed [7:0] centre,

  // PEAK UNIT
  input  logic              peak_ready,
  output logic              pair_start,
  output logic [9:0]        start_index,
  output logic [39:0]       start_eref,
  output logic [39:0]       start_emeas,
  output logic signed [7:0] start_centre,
  output logic              lag_valid,
  output logic [5:0]        lag_number,
  output logic [39:0]       lag_sum
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int FEED_DELAY = READ_LATENCY + 1;     // sequencer to the delay line load
  localparam int OPERAND_STAGE = FEED_DELAY + 1;    // taps and measurement hold the operands
  localparam int ACCUMULATE_STAGE = OPERAND_STAGE + 2;
  localparam int STEP_DELAY = ACCUMULATE_STAGE + 1; // sequencer to the shadow load

  // A lane group does useful work in a pass only if its first lane's window lag is 63 or less.
  function automatic logic group_used(input logic [2:0] pass, input int group);
    return int'(pass) * LANES + group * GROUP_LANES <= LAGS - 1;
  endfunction

  typedef enum logic [2:0] {
    NEXT_NONE,
    NEXT_CENTRE,
    NEXT_TAKEN,
    NEXT_PRELOAD,
    NEXT_LOADED
  } next_state_t;

  typedef struct packed {
    logic boundary;        // delay line takes the preload line
    logic ref_upper;       // entering bin is the upper half of the last word
    logic capture;         // preload line copies the entering bins
    logic preload;         // preload line takes a bin of the next pair
    logic preload_upper;
    logic meas_upper;
  } feed_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] pass;
  } step_t;

  // NEXT PAIR
  next_state_t       next_state;
  logic [3:0]        next_slot;
  logic signed [9:0] next_base;     // lag of window position 0

  // RUN
  logic              run_active;
  logic [7:0]        run_cycle;
  logic [2:0]        run_pass;
  logic [3:0]        run_slot;
  logic signed [9:0] run_bin;       // reference bin that enters the delay line

  // PRELOAD
  logic [4:0]        preload_left;
  logic signed [9:0] preload_bin;

  logic run_last_pass;
  logic run_end;
  logic run_start;
  logic preload_begin;
  logic preload_step;

  assign run_last_pass = run_pass == 3'(PASSES - 1);
  assign run_end = run_active & run_last_pass & (run_cycle == 8'd255);
  assign run_start = (next_state == NEXT_LOADED) & (~run_active | run_end);
  assign preload_step = next_state == NEXT_PRELOAD;

  // The next pair's preload reads fall in the cycles that the last pass leaves free. Its first
  // read comes one cycle after this test, when the running pass has an odd bin and reads nothing.
  assign preload_begin = (next_state == NEXT_TAKEN)
                       & (~run_active | (run_last_pass & (run_cycle != 8'd255) & ~run_bin[0]));

  // PAIR START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= NEXT_NONE;
      next_slot <= '0;
      next_base <= '0;
      centre_req <= 1'b0;
      pair_take <= 1'b0;
      pair_start <= 1'b0;
    end else begin
      pair_take <= 1'b0;
      pair_start <= 1'b0;
      case (next_state)
        NEXT_NONE: begin
          if (pair_valid && cfg_enable && table_ready && peak_ready) begin
            centre_req <= 1'b1;
            next_state <= NEXT_CENTRE;
          end
        end
        NEXT_CENTRE: begin
          if (centre_valid) begin
            centre_req <= 1'b0;
            pair_take <= 1'b1;
            pair_start <= 1'b1;
            next_slot <= pair_slot;
            next_base <= {{2{centre[7]}}, centre} - 10'sd32;
            next_state <= NEXT_TAKEN;
          end
        end
        NEXT_TAKEN: begin
          if (preload_begin) begin
            next_state <= NEXT_PRELOAD;
          end
        end
        NEXT_PRELOAD: begin
          if (preload_left == 5'd0) begin
            next_state <= NEXT_LOADED;
          end
        end
        default: begin
          if (run_start) begin
            next_state <= NEXT_NONE;
          end
        end
      endcase
    end
  end

  // The pair's context is copied here because its slot may be refilled once the reads end.
  always_ff @(posedge clk) begin
    if (next_state == NEXT_NONE) begin
      centre_index <= pair_index;
    end

    if (next_state == NEXT_CENTRE && centre_valid) begin
      start_index <= pair_index;
      start_eref <= pair_eref;
      start_emeas <= pair_emeas;
      start_centre <= centre;
    end
  end

  // PRELOAD COUNTERS
  // A preload starts on the even bin of a word, so an odd base shifts one extra bin through the
  // line and out of its bottom entry.
  always_ff @(posedge clk) begin
    if (preload_begin) begin
      preload_bin <= {next_base[9:1], 1'b0};
      preload_left <= 5'(LANES) + 5'(next_base[0]);
    end else if (preload_step) begin
      preload_bin <= preload_bin + 10'sd1;
      preload_left <= preload_left - 5'd1;
    end
  end

  // PASS SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_cycle <= '0;
      run_pass <= '0;
      run_slot <= '0;
      run_bin <= '0;
    end else if (run_start) begin
      run_active <= 1'b1;
      run_cycle <= '0;
      run_pass <= '0;
      run_slot <= next_slot;
      run_bin <= next_base + 10'(LANES - 1);
    end else if (run_active) begin
      run_cycle <= run_cycle + 8'd1;
      if (run_cycle == 8'd255) begin
        run_active <= ~run_last_pass;
        run_pass <= run_pass + 3'd1;
        run_bin <= run_bin + 10'(LANES - 255);
      end else begin
        run_bin <= run_bin + 10'sd1;
      end
    end
  end

  // READ REQUESTS
  // Bins outside 0 to 255 are not read. The segment buffer then returns zero.
  logic main_read;
  logic preload_read;

  assign main_read = run_active & (run_cycle != 8'd0) & ~run_bin[0] & (run_bin[9:8] == 2'd0);
  assign preload_read = preload_step & ~preload_bin[0] & (preload_bin[9:8] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_en <= 1'b0;
      ref_rd_slot <= '0;
      ref_rd_word <= '0;
      meas_rd_en <= 1'b0;
      meas_rd_slot <= '0;
      meas_rd_word <= '0;
    end else begin
      ref_rd_en <= main_read | preload_read;
      ref_rd_slot <= main_read ? run_slot : next_slot;
      ref_rd_word <= main_read ? run_bin[7:1] : preload_bin[7:1];
      meas_rd_en <= run_active & ~run_cycle[0];
      meas_rd_slot <= run_slot;
      meas_rd_word <= run_cycle[7:1];
    end
  end

  // SLOT RELEASE
  logic       release_pending;
  logic [3:0] release_pending_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_pending_slot <= '0;
      slot_release <= 1'b0;
      release_slot <= '0;
    end else begin
      release_pending <= run_end;
      release_pending_slot <= run_slot;
      slot_release <= release_pending;
      release_slot <= release_pending_slot;
    end
  end

  // CONTROL PIPELINE
  feed_t feed_now;
  step_t step_now;
  feed_t feed [1:FEED_DELAY];
  step_t step [1:STEP_DELAY];

  // The next pass of the same pair starts LANES bins further on, so its preload is the bins that
  // enter in cycles 1 to LANES + 1 and is captured rather than read again.
  assign feed_now.boundary = run_active & (run_cycle == 8'd0);
  assign feed_now.ref_upper = run_bin[0];
  assign feed_now.capture = run_active & ~run_last_pass & (run_cycle != 8'd0)
                          & (run_cycle <= 8'(LANES + 1));
  assign feed_now.preload = preload_step;
  assign feed_now.preload_upper = preload_bin[0];
  assign feed_now.meas_upper = run_cycle[0];

  assign step_now.valid = run_active;
  assign step_now.first = run_cycle == 8'd0;
  assign step_now.last = run_cycle == 8'd255;
  assign step_now.pass = run_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= FEED_DELAY; i++) begin
        feed[i] <= '0;
      end
      for (int i = 1; i <= STEP_DELAY; i++) begin
        step[i] <= '0;
      end
    end else begin
      feed[1] <= feed_now;
      for (int i = 2; i <= FEED_DELAY; i++) begin
        feed[i] <= feed[i-1];
      end
      step[1] <= step_now;
      for (int i = 2; i <= STEP_DELAY; i++) begin
        step[i] <= step[i-1];
      end
    end
  end

  // DELAY LINES
  feed_t       load;
  logic [15:0] tap [LANES];
  logic [15:0] preload_line [LANES+1];   // top entry is the bin after the last tap
  logic [15:0] ref_hold;
  logic [15:0] meas_hold;
  logic [15:0] measurement;
  logic [15:0] ref_entering;
  logic [15:0] preload_entering;
  logic        line_clk;

  assign load = feed[FEED_DELAY];
  assign ref_entering = load.ref_upper ? ref_hold : ref_rd_data[15:0];
  assign preload_entering = load.preload_upper ? ref_hold : ref_rd_data[15:0];

  always_ff @(posedge clk) begin
    ref_hold <= load.boundary ? preload_line[LANES] : ref_rd_data[31:16];
    meas_hold <= meas_rd_data[31:16];
    measurement <= load.meas_upper ? meas_hold : meas_rd_data[15:0];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (load.boundary) begin
        tap[l] <= preload_line[l];
      end else if (l == LANES - 1) begin
        tap[l] <= ref_entering;
      end else begin
        tap[l] <= tap[l+1];
      end
    end
  end

  rsc_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (load.capture | load.preload),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int l = 0; l < LANES; l++) begin
      preload_line[l] <= preload_line[l+1];
    end
    preload_line[LANES] <= load.capture ? ref_entering : preload_entering;
  end

  // LANE CONTROL
  logic       lane_first;
  logic       lane_dump;
  logic       draining;
  logic [2:0] drain_pass;
  logic [3:0] drain_lane;
  logic [5:0] lag_position;

  assign lane_first = step[ACCUMULATE_STAGE].valid & step[ACCUMULATE_STAGE].first;
  assign lane_dump = step[STEP_DELAY].valid & step[STEP_DELAY].last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_pass <= '0;
      drain_lane <= '0;
      lag_position <= '0;
    end else if (lane_dump) begin
      draining <= 1'b1;
      drain_pass <= step[STEP_DELAY].pass;
      drain_lane <= '0;
      lag_position <= 6'(int'(step[STEP_DELAY].pass) * LANES);
    end else if (draining) begin
      if (drain_lane == 4'(LANES - 1) || lag_position == 6'(LAGS - 1)) begin
        draining <= 1'b0;
      end
      drain_lane <= drain_lane + 4'd1;
      lag_position <= lag_position + 6'd1;
    end
  end

  // LANE GROUP CLOCKS
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = (lane_dump & group_used(step[STEP_DELAY].pass, g))
                      | (draining & group_used(drain_pass, g));
      for (int i = OPERAND_STAGE; i <= ACCUMULATE_STAGE; i++) begin
        group_enable[g] = group_enable[g] | (step[i].valid & group_used(step[i].pass, g));
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    rsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );
  end

  // LANES
  logic [39:0] shadow [LANES+1];

  assign shadow[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    rsc_mac_lane u_lane (
      .clk            (group_clk[l / GROUP_LANES]),
      .meas_amplitude (measurement),
      .ref_amplitude  (tap[l]),
      .first          (lane_first),
      .dump           (lane_dump),
      .shift          (draining),
      .shadow_in      (shadow[l+1]),
      .shadow         (shadow[l])
    );
  end

  // LAG OUTPUT
  // The drain stops after window position 63, so lanes beyond the window never reach the output.
  assign lag_valid = draining;
  assign lag_number = lag_position;
  assign lag_sum = shadow[0];

  // STATUS
  logic pipeline_active;

  always_comb begin
    pipeline_active = 1'b0;
    for (int i = 1; i <= STEP_DELAY; i++) begin
      pipeline_active = pipeline_active | step[i].valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= run_active | pipeline_active | draining;
    end
  end

endmodule
