// Input port: checks each pair, packs two bins a word into the FIFO and grants credits for free slots.
module rsc_input_port (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] in_bin,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        in_type,
  input  logic [9:0]  in_index,
  output logic        in_credit,
  output logic        xing_clear,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_type,
  output logic        word_first,
  output logic        word_last,
  output logic        word_bad,
  output logic [9:0]  word_index,
  input  logic        slot_free,
  input  logic        table_ready,
  output logic        smp_in_reset,
  output logic [15:0] dropped_pairs,
  output logic [15:0] protocol_errors
);

  localparam int WORD_WIDTH = 78;
  localparam int COUNT_BITS = 6;                  // freed-slot and taken-pair counts
  localparam logic [7:0] LAST_POSITION = 8'd255;

  typedef enum logic [2:0] {
    EXPECT_REFERENCE,
    REFERENCE,
    EXPECT_MEASUREMENT,
    MEASUREMENT,
    DISCARD,
    DROP_REFERENCE,
    DROP_MEASUREMENT
  } pair_state_t;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic [3:0]            held;                    // credits held upstream
  logic [COUNT_BITS-1:0] freed_gray;              // slots announced free, CK_CORE

  // CROSSING CLEAR, CK_SMP END
  // The input end stays clear until the core is out of reset and its table clear has ended, so
  // that no pair can take a slot before the core has announced its free slots.
  logic core_ready;                               // CK_CORE
  logic core_busy_seen;
  logic smp_clear;
  logic smp_clear_held;                           // register copy sent to CK_CORE

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= table_ready;
    end
  end

  rsc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (~core_ready),
    .q     (core_busy_seen)
  );

  assign smp_clear = core_busy_seen;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_clear_held <= 1'b1;
    end else begin
      smp_clear_held <= smp_clear;
    end
  end

  // INPUT REGISTERS
  logic        beat_valid;
  logic [31:0] beat_bin;
  logic        beat_last;
  logic        beat_type;
  logic [9:0]  beat_index;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    beat_bin <= in_bin;
    beat_last <= in_last;
    beat_type <= in_type;
    beat_index <= in_index;
  end

  // PAIR STATE MACHINE
  pair_state_t state;
  pair_state_t state_effective;
  pair_state_t state_next;
  logic [7:0]  position;                          // beats taken of the current spectrum
  logic [7:0]  position_next;
  logic [9:0]  pair_index;
  logic [31:0] even_bin;
  logic        credit_used;
  logic        accept;
  logic        write_data;
  logic        write_marker;
  logic        dropped_event;
  logic        protocol_event;

  always_comb begin
    state_effective = state;
    dropped_event = 1'b0;

    // Pair cut by a clear
    if (smp_clear) begin
      case (state)
        REFERENCE: begin
          state_effective = DROP_REFERENCE;
          dropped_event = 1'b1;
        end
        EXPECT_MEASUREMENT,
        MEASUREMENT: begin
          state_effective = DROP_MEASUREMENT;
          dropped_event = 1'b1;
        end
        default: ;
      endcase
    end

    state_next = state_effective;
    position_next = position;
    credit_used = 1'b0;
    accept = 1'b0;
    write_data = 1'b0;
    write_marker = 1'b0;
    protocol_event = 1'b0;

    if (beat_valid) begin
      case (state_effective)
        EXPECT_REFERENCE: begin
          if (beat_type) begin
            protocol_event = 1'b1;
            if (!beat_last) begin
              state_next = DISCARD;
            end
          end else if (held != '0 && !smp_clear) begin
            credit_used = 1'b1;
            accept = 1'b1;
            position_next = 8'd1;
            if (beat_last) begin
              write_marker = 1'b1;
            end else begin
              state_next = REFERENCE;
            end
          end else begin
            // A pair sent on a credit and dropped in a clear still spends it, so the clear's
            // fresh count of free slots grants it again.
            credit_used = (held != '0);
            dropped_event = 1'b1;
            state_next = beat_last ? DROP_MEASUREMENT : DROP_REFERENCE;
          end
        end

        REFERENCE,
        MEASUREMENT: begin
          position_next = position + 1'b1;
          if (beat_last && position == LAST_POSITION) begin
            write_data = 1'b1;
            state_next = (state_effective == REFERENCE) ? EXPECT_MEASUREMENT : EXPECT_REFERENCE;
          end else if (beat_last) begin
            write_marker = 1'b1;
            state_next = EXPECT_REFERENCE;
          end else if (position == LAST_POSITION) begin
            write_marker = 1'b1;
            state_next = DISCARD;
          end else begin
            write_data = position[0];
          end
        end

        EXPECT_MEASUREMENT: begin
          position_next = 8'd1;
          if (beat_type && beat_index == pair_index && !beat_last) begin
            state_next = MEASUREMENT;
          end else begin
            write_marker = 1'b1;
            state_next = beat_last ? EXPECT_REFERENCE : DISCARD;
          end
        end

        DISCARD: begin
          if (beat_last) begin
            state_next = EXPECT_REFERENCE;
          end
        end

        DROP_REFERENCE: begin
          if (beat_last) begin
            state_next = DROP_MEASUREMENT;
          end
        end

        DROP_MEASUREMENT: begin
          if (beat_last) begin
            state_next = EXPECT_REFERENCE;
          end
        end

        default: begin
          state_next = EXPECT_REFERENCE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      state <= EXPECT_REFERENCE;
      position <= '0;
      pair_index <= '0;
    end else begin
      state <= state_next;
      position <= position_next;
      if (accept) begin
        pair_index <= beat_index;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (beat_valid) begin
      even_bin <= beat_bin;
    end
  end

  // FIFO WORD
  logic                  fifo_write;
  logic                  fifo_full;
  logic [WORD_WIDTH-1:0] fifo_write_word;
  logic                  spectrum_type;
  logic [9:0]            word_pair_index;

  assign fifo_write = write_data | write_marker;
  assign spectrum_type = (state_effective == MEASUREMENT) | (state_effective == EXPECT_MEASUREMENT);
  assign word_pair_index = (state_effective == EXPECT_REFERENCE) ? beat_index : pair_index;

  assign fifo_write_word = {
    word_pair_index,
    write_marker,
    beat_last & ~write_marker,
    (position == 8'd1) & ~write_marker,
    spectrum_type,
    beat_bin,
    even_bin
  };

  rsc_async_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (clk_smp),
    .wr_rst_n (rst_smp_n),
    .wr_clear (smp_clear),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_word),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_clear (xing_clear),
    .rd_valid (word_valid),
    .rd_data  ({word_index, word_bad, word_last, word_first, word_type, word_data})
  );

  // The FIFO drains faster than two beats fill a word, so it never fills while CK_CORE runs.
  always_ff @(posedge clk_smp) begin
    assert (!(fifo_write && fifo_full)) else $error("input FIFO written while full");
  end

  // CREDIT MANAGER
  logic [COUNT_BITS-1:0] freed_gray_seen;
  logic [COUNT_BITS-1:0] announced;               // free slots announced since the clear
  logic [COUNT_BITS-1:0] taken;                   // pairs accepted since the clear
  logic [COUNT_BITS-1:0] balance;
  logic                  grant;
  logic [COUNT_BITS-1:0] freed_decoded;

  rsc_sync #(
    .WIDTH (COUNT_BITS)
  ) u_freed_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (freed_gray),
    .q     (freed_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < COUNT_BITS; i++) begin
      freed_decoded[i] = ^(freed_gray_seen >> i);
    end
  end

  assign balance = announced - taken - COUNT_BITS'(held);
  assign grant = ~smp_clear & ~in_credit & ~balance[COUNT_BITS-1] & (balance != '0);

  // The decoded count goes through one register, so a clear seen in the same cycle as a reset jump of the count always wins.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      announced <= '0;
      taken <= '0;
      held <= '0;
      in_credit <= 1'b0;
    end else begin
      announced <= smp_clear ? '0 : freed_decoded;
      taken <= smp_clear ? '0 : taken + COUNT_BITS'(accept);
      held <= held + 4'(grant) - 4'(credit_used);
      in_credit <= grant;
    end
  end

  // EVENT COUNTS
  // Each Gray count steps at most every second CK_SMP cycle, so CK_CORE never samples two steps at once.
  logic [1:0]  event_pulse;
  logic [15:0] event_count [2];
  logic [15:0] event_sent [2];
  logic [15:0] event_sent_next [2];
  logic [15:0] event_gray [2];
  logic [1:0]  event_stepped;

  assign event_pulse = {protocol_event, dropped_event};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      event_sent_next[i] = event_sent[i] + 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int i = 0; i < 2; i++) begin
        event_count[i] <= '0;
        event_sent[i] <= '0;
        event_gray[i] <= '0;
        event_stepped[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (event_pulse[i]) begin
          event_count[i] <= event_count[i] + 1'b1;
        end
        if (!event_stepped[i] && event_sent[i] != event_count[i]) begin
          event_sent[i] <= event_sent_next[i];
          event_gray[i] <= event_sent_next[i] ^ (event_sent_next[i] >> 1);
          event_stepped[i] <= 1'b1;
        end else begin
          event_stepped[i] <= 1'b0;
        end
      end
    end
  end

  // CROSSING CLEAR, CK_CORE END
  // The core end leaves its clear only after the CK_SMP end has left its own.
  logic smp_reset_seen;
  logic smp_clear_seen;

  rsc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_smp_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (~rst_smp_n),
    .q     (smp_reset_seen)
  );

  rsc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_smp_clear_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (smp_clear_held),
    .q     (smp_clear_seen)
  );

  assign xing_clear = smp_reset_seen | smp_clear_seen;

  assign smp_in_reset = smp_reset_seen;

  // FREED SLOT COUNT
  logic [COUNT_BITS-1:0] freed_binary;
  logic [COUNT_BITS-1:0] freed_binary_next;

  assign freed_binary_next = freed_binary + 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      freed_binary <= '0;
      freed_gray <= '0;
    end else if (xing_clear) begin
      freed_binary <= '0;
      freed_gray <= '0;
    end else if (slot_free) begin
      freed_binary <= freed_binary_next;
      freed_gray <= freed_binary_next ^ (freed_binary_next >> 1);
    end
  end

  // EVENT COUNTS, CK_CORE END
  logic [15:0] dropped_gray_seen;
  logic [15:0] protocol_gray_seen;

  rsc_sync #(
    .WIDTH (16)
  ) u_dropped_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (event_gray[0]),
    .q     (dropped_gray_seen)
  );

  rsc_sync #(
    .WIDTH (16)
  ) u_protocol_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (event_gray[1]),
    .q     (protocol_gray_seen)
  );

  // Counts read zero while CK_SMP is seen in reset, which hides the multi-bit jump of its counters.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_pairs <= '0;
      protocol_errors <= '0;
    end else if (smp_reset_seen) begin
      dropped_pairs <= '0;
      protocol_errors <= '0;
    end else begin
      dropped_pairs <= gray_to_binary(dropped_gray_seen);
      protocol_errors <= gray_to_binary(protocol_gray_seen);
    end
  end

endmodule
