// Ring of twelve segment pairs in six macros, with the slot table and the two read streams.
module rsc_segment_buffer
  import rsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        xing_clear,
  input  logic        table_ready,

  // WRITE SIDE
  input  logic        amp_valid,
  input  logic [31:0] amp_data,
  input  logic        amp_type,
  input  logic        amp_first,
  input  logic        amp_last,
  input  logic        amp_bad,
  input  logic [9:0]  amp_index,
  input  logic [39:0] amp_energy,
  output logic        slot_free,
  output logic        bad_pair,
  output logic [3:0]  occupied,

  // PAIR QUEUE
  output logic        pair_valid,
  output logic [3:0]  pair_slot,
  output logic [9:0]  pair_index,
  output logic [39:0] pair_eref,
  output logic [39:0] pair_emeas,
  input  logic        pair_take,
  input  logic        slot_release,
  input  logic [3:0]  release_slot,

  // READ STREAMS
  input  logic        ref_rd_en,
  input  logic [3:0]  ref_rd_slot,
  input  logic [6:0]  ref_rd_word,
  output logic [31:0] ref_rd_data,
  input  logic        meas_rd_en,
  input  logic [3:0]  meas_rd_slot,
  input  logic [6:0]  meas_rd_word,
  output logic [31:0] meas_rd_data
);

  localparam int MACROS = 3;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_READING = 2'd3;

  // SLOT TABLE
  logic [1:0]  slot_state [SLOTS];
  logic [1:0]  slot_state_next [SLOTS];
  logic [9:0]  slot_index [SLOTS];
  logic [39:0] slot_eref [SLOTS];
  logic [39:0] slot_emeas [SLOTS];

  logic [SLOTS-1:0] slot_is_free;
  logic [3:0]       lowest_free;
  logic             any_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_is_free[s] = slot_state[s] == SLOT_FREE;
    end
  end

  always_comb begin
    lowest_free = '0;
    any_free = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_is_free[s]) begin
        lowest_free = 4'(s);
        any_free = 1'b1;
      end
    end
  end

  // FILLING PAIR
  logic       filling;
  logic [3:0] filling_slot;
  logic [6:0] word_count;

  logic       accept;
  logic       pair_begin;
  logic       allocate;
  logic       data_word;
  logic [3:0] word_slot;
  logic [6:0] word_address;
  logic       pair_complete;
  logic       pair_bad;
  logic       pair_discard;

  assign accept = amp_valid & ~xing_clear;
  assign pair_begin = accept & ~amp_bad & amp_first & ~amp_type;

  // A new reference while a pair is open restarts that pair in its own slot.
  assign allocate = pair_begin & ~filling & any_free;
  assign word_slot = filling ? filling_slot : lowest_free;
  assign data_word = accept & ~amp_bad & (filling | allocate);
  assign word_address = amp_first ? 7'd0 : word_count;

  assign pair_complete = data_word & amp_type & amp_last;
  assign pair_bad = accept & amp_bad & filling;
  assign pair_discard = xing_clear & filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      filling_slot <= '0;
      word_count <= '0;
    end else begin
      if (pair_complete || pair_bad || pair_discard) begin
        filling <= 1'b0;
      end else if (allocate) begin
        filling <= 1'b1;
      end

      if (allocate) begin
        filling_slot <= lowest_free;
      end

      if (data_word) begin
        word_count <= word_address + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pair_begin && (filling || allocate) && word_slot == 4'(s)) begin
        slot_index[s] <= amp_index;
      end
    end
  end

  // ENERGY REGISTERS
  // Each gated edge moves the measurement register into the reference register and loads the
  // new energy, so the reference's energy ends in energy_ref once the measurement closes the pair.
  // The registers need no hold path this way.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_energy
    logic        energy_load;
    logic        energy_clk;
    logic [39:0] energy_ref;
    logic [39:0] energy_meas;

    assign energy_load = data_word & amp_last & (word_slot == 4'(s));

    rsc_clock_gate u_energy_gate (
      .clk       (clk),
      .enable    (energy_load),
      .scan_en   (scan_en),
      .gated_clk (energy_clk)
    );

    always_ff @(posedge energy_clk) begin
      energy_ref <= energy_meas;
      energy_meas <= amp_energy;
    end

    assign slot_eref[s] = energy_ref;
    assign slot_emeas[s] = energy_meas;
  end

  // PAIR QUEUE
  logic [3:0] queue_slot [SLOTS];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [3:0] queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pair_complete) begin
        queue_tail <= (queue_tail == 4'(SLOTS - 1)) ? 4'd0 : queue_tail + 4'd1;
      end

      if (pair_take) begin
        queue_head <= (queue_head == 4'(SLOTS - 1)) ? 4'd0 : queue_head + 4'd1;
      end

      queue_count <= queue_count + 4'(pair_complete) - 4'(pair_take);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      queue_slot[queue_tail] <= filling_slot;
    end
  end

  assign pair_valid = queue_count != 4'd0;

  always_comb begin
    pair_slot = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (queue_head == 4'(e)) begin
        pair_slot = queue_slot[e];
      end
    end
  end

  always_comb begin
    pair_index = '0;
    pair_eref = '0;
    pair_emeas = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pair_slot == 4'(s)) begin
        pair_index = slot_index[s];
        pair_eref = slot_eref[s];
        pair_emeas = slot_emeas[s];
      end
    end
  end

  // SLOT STATES
  logic [3:0] occupied_next;
  logic [1:0] freed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state_next[s] = slot_state[s];
      case (slot_state[s])
        SLOT_FREE: begin
          if (allocate && lowest_free == 4'(s)) begin
            slot_state_next[s] = SLOT_FILLING;
          end
        end
        SLOT_FILLING: begin
          if (pair_discard || pair_bad) begin
            slot_state_next[s] = SLOT_FREE;
          end else if (pair_complete) begin
            slot_state_next[s] = SLOT_FULL;
          end
        end
        SLOT_FULL: begin
          if (pair_take && pair_slot == 4'(s)) begin
            slot_state_next[s] = SLOT_READING;
          end
        end
        SLOT_READING: begin
          if (slot_release && release_slot == 4'(s)) begin
            slot_state_next[s] = SLOT_FREE;
          end
        end
      endcase
    end
  end

  always_comb begin
    occupied_next = '0;
    freed = '0;
    for (int s = 0; s < SLOTS; s++) begin
      occupied_next = occupied_next + 4'(slot_state_next[s] != SLOT_FREE);
      freed = freed + 2'(slot_state[s] != SLOT_FREE && slot_state_next[s] == SLOT_FREE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      occupied <= '0;
      bad_pair <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= slot_state_next[s];
      end
      occupied <= occupied_next;
      bad_pair <= pair_bad;
    end
  end

  // FREE SLOT ANNOUNCEMENTS
  // Announcements are owed as a count rather than per slot. A pair that arrives on an old
  // credit may take a slot that was never announced, and that slot's announcement is still due.
  logic [3:0] owed;
  logic       announce;

  assign announce = ~xing_clear & table_ready & (owed != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'(SLOTS);
      slot_free <= 1'b0;
    end else begin
      if (xing_clear) begin
        owed <= 4'(SLOTS) - occupied_next;
      end else begin
        owed <= owed + 4'(freed) - 4'(announce);
      end
      slot_free <= announce;
    end
  end

  // WRITE PORT
  logic [MACROS-1:0] write_ref;
  logic [MACROS-1:0] write_meas;
  logic [8:0]        write_address;
  logic [31:0]       write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ref <= '0;
      write_meas <= '0;
    end else begin
      for (int k = 0; k < MACROS; k++) begin
        write_ref[k] <= data_word & ~amp_type & (word_slot[3:2] == 2'(k));
        write_meas[k] <= data_word & amp_type & (word_slot[3:2] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {word_slot[1:0], word_address};
    write_data <= amp_data;
  end

  // READ REQUESTS
  logic [MACROS-1:0] ref_read;
  logic [MACROS-1:0] meas_read;
  logic [8:0]        ref_read_address;
  logic [8:0]        meas_read_address;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      ref_read[k] = ref_rd_en & (ref_rd_slot[3:2] == 2'(k));
      meas_read[k] = meas_rd_en & (meas_rd_slot[3:2] == 2'(k));
    end
  end

  assign ref_read_address = {ref_rd_slot[1:0], ref_rd_word};
  assign meas_read_address = {meas_rd_slot[1:0], meas_rd_word};

  // MACROS
  logic [31:0] ref_dout [MACROS];
  logic [31:0] meas_dout [MACROS];

  rsc_sram_512x32 u_ref0 (
    .clk   (clk),
    .en0   (write_ref[0]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (ref_read[0]),
    .addr1 (ref_read_address),
    .dout1 (ref_dout[0])
  );

  rsc_sram_512x32 u_ref1 (
    .clk   (clk),
    .en0   (write_ref[1]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (ref_read[1]),
    .addr1 (ref_read_address),
    .dout1 (ref_dout[1])
  );

  rsc_sram_512x32 u_ref2 (
    .clk   (clk),
    .en0   (write_ref[2]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (ref_read[2]),
    .addr1 (ref_read_address),
    .dout1 (ref_dout[2])
  );

  rsc_sram_512x32 u_meas0 (
    .clk   (clk),
    .en0   (write_meas[0]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (meas_read[0]),
    .addr1 (meas_read_address),
    .dout1 (meas_dout[0])
  );

  rsc_sram_512x32 u_meas1 (
    .clk   (clk),
    .en0   (write_meas[1]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (meas_read[1]),
    .addr1 (meas_read_address),
    .dout1 (meas_dout[1])
  );

  rsc_sram_512x32 u_meas2 (
    .clk   (clk),
    .en0   (write_meas[2]),
    .we0   (1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .en1   (meas_read[2]),
    .addr1 (meas_read_address),
    .dout1 (meas_dout[2])
  );

  // CAPTURE REGISTERS
  // Each macro's read data is taken by a register placed beside the macro, with no select in
  // front of it, because the data is valid only after the falling edge. The select follows in
  // the next cycle.
  logic [MACROS-1:0] ref_issued;
  logic [MACROS-1:0] meas_issued;
  logic [MACROS-1:0] ref_captured;
  logic [MACROS-1:0] meas_captured;
  logic [31:0]       ref_capture [MACROS];
  logic [31:0]       meas_capture [MACROS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_issued <= '0;
      meas_issued <= '0;
      ref_captured <= '0;
      meas_captured <= '0;
    end else begin
      ref_issued <= ref_read;
      meas_issued <= meas_read;
      ref_captured <= ref_issued;
      meas_captured <= meas_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MACROS; k++) begin
      if (ref_issued[k]) begin
        ref_capture[k] <= ref_dout[k];
      end
      if (meas_issued[k]) begin
        meas_capture[k] <= meas_dout[k];
      end
    end
  end

  // MACRO SELECT
  // A cycle without a request gives zero, which the correlator uses for bins outside the spectrum.
  logic [31:0] ref_selected;
  logic [31:0] meas_selected;

  always_comb begin
    ref_selected = '0;
    meas_selected = '0;
    for (int k = 0; k < MACROS; k++) begin
      ref_selected = ref_selected | (ref_capture[k] & {32{ref_captured[k]}});
      meas_selected = meas_selected | (meas_capture[k] & {32{meas_captured[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_data <= '0;
      meas_rd_data <= '0;
    end else begin
      ref_rd_data <= ref_selected;
      meas_rd_data <= meas_selected;
    end
  end

endmodule
