// Host register port with the core's counters, events and the shift table access.
module rsc_register_port #(
  parameter int LANES = 16
) (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_enable,
  output logic        cfg_centre_previous,
  input  logic        table_ready,
  input  logic [3:0]  occupied,
  input  logic        correlator_busy,
  input  logic        smp_in_reset,
  input  logic [2:0]  queue_count,
  input  logic        result_made,
  input  logic        bad_pair,
  input  logic        dark_pair,
  input  logic [15:0] dropped_pairs,
  input  logic [15:0] protocol_errors,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [9:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h0C;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h10;
  localparam logic [7:0] ADDRESS_BAD_PAIRS = 8'h14;
  localparam logic [7:0] ADDRESS_DARK_PAIRS = 8'h18;
  localparam logic [7:0] ADDRESS_DROPPED_PAIRS = 8'h1C;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h20;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h24;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h28;

  localparam logic [31:0] IDENTITY = {8'h52, 8'h53, 8'h43, 8'(LANES)};

  // EVENT BITS
  localparam int EVENT_BAD = 0;
  localparam int EVENT_DROPPED = 1;
  localparam int EVENT_PROTOCOL = 2;
  localparam int EVENT_DARK = 3;

  // CROSSING REGISTERS, CK_HOST
  logic        control_enable_xing;
  logic        control_centre_xing;
  logic [3:0]  events_clear_xing;         // one CK_HOST cycle after an EVENTS write
  logic        table_request_xing;
  logic        table_write_xing;
  logic [9:0]  table_index_xing;
  logic [31:0] table_wdata_xing;
  logic        table_busy_seen_xing;
  logic        table_done_seen_xing;
  logic [31:0] read_data_xing;

  // CROSSING REGISTERS, CK_CORE
  logic        enable_seen_xing;
  logic        centre_seen_xing;
  logic        clear_taken_xing;
  logic [3:0]  events_xing;
  logic [15:0] results_count_xing;
  logic [15:0] bad_count_xing;
  logic [15:0] dark_count_xing;
  logic [15:0] dropped_xing;
  logic [15:0] protocol_xing;
  logic        ready_xing;
  logic [3:0]  occupied_xing;
  logic        busy_xing;
  logic        input_reset_xing;
  logic        table_request_seen_xing;
  logic        table_busy_xing;
  logic        table_done_xing;
  logic [31:0] table_rdata_xing;

  // CORE RESET STATUS
  // The synchronizer is never reset, so that STATUS is already right in the first access after a
  // host reset.
  logic core_in_reset;

  rsc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_host),
    .rst_n (1'b1),
    .d     (!rst_core_n),
    .q     (core_in_reset)
  );

  // HOST ACCESS DECODE
  logic table_entry_select;
  logic access;
  logic plain_access;
  logic plain_write;
  logic plain_read;
  logic core_table_idle;
  logic table_start;
  logic table_finish;

  assign table_entry_select = reg_addr == ADDRESS_TABLE_DATA;
  assign access = reg_req && !reg_ack && !table_request_xing;
  assign plain_access = access && !table_entry_select;
  assign plain_write = plain_access && reg_write;
  assign plain_read = plain_access && !reg_write;
  assign core_table_idle = !table_busy_seen_xing && !table_done_seen_xing;
  assign table_start = access && table_entry_select && core_table_idle;
  assign table_finish = table_request_xing && table_busy_seen_xing && table_done_seen_xing;

  // READ MULTIPLEXER
  logic [9:0]  table_entry;               // TABLE_INDEX
  logic [10:0] status_word;
  logic [31:0] read_value;

  assign status_word = {queue_count, occupied_xing, busy_xing, !ready_xing, input_reset_xing, core_in_reset};

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CONTROL: read_value[1:0] = {control_centre_xing, control_enable_xing};
      ADDRESS_STATUS: read_value[10:0] = status_word;
      ADDRESS_EVENTS: read_value[3:0] = events_xing;
      ADDRESS_RESULTS: read_value[15:0] = results_count_xing;
      ADDRESS_BAD_PAIRS: read_value[15:0] = bad_count_xing;
      ADDRESS_DARK_PAIRS: read_value[15:0] = dark_count_xing;
      ADDRESS_DROPPED_PAIRS: read_value[15:0] = dropped_xing;
      ADDRESS_PROTOCOL_ERRORS: read_value[15:0] = protocol_xing;
      ADDRESS_TABLE_INDEX: read_value[9:0] = table_entry;
      default: read_value = '0;
    endcase
  end

  // HOST REGISTERS
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      reg_ack <= 1'b0;
      read_data_xing <= '0;
      control_enable_xing <= 1'b1;
      control_centre_xing <= 1'b1;
      table_entry <= '0;
      events_clear_xing <= '0;
    end else begin
      reg_ack <= plain_access || table_finish;

      if (plain_read) begin
        read_data_xing <= read_value;
      end else if (table_finish && !table_write_xing) begin
        read_data_xing <= table_rdata_xing;
      end else begin
        read_data_xing <= '0;
      end

      if (plain_write && reg_addr == ADDRESS_CONTROL) begin
        control_enable_xing <= reg_wdata[0];
        control_centre_xing <= reg_wdata[1];
      end

      if (plain_write && reg_addr == ADDRESS_TABLE_INDEX) begin
        table_entry <= reg_wdata[9:0];
      end

      if (plain_write && reg_addr == ADDRESS_EVENTS) begin
        events_clear_xing <= reg_wdata[3:0];
      end else begin
        events_clear_xing <= '0;
      end
    end
  end

  assign reg_rdata = read_data_xing;

  // TABLE ACCESS, HOST SIDE
  // The core side's two levels are taken by one flop each, and the decode above tolerates either
  // of them landing alone when a core reset clears both between edges. Busy leaves reset set, so
  // no access starts until the core side has been seen idle.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      table_request_xing <= 1'b0;
      table_busy_seen_xing <= 1'b1;
      table_done_seen_xing <= 1'b0;
    end else begin
      table_busy_seen_xing <= table_busy_xing;
      table_done_seen_xing <= table_done_xing;
      if (table_start) begin
        table_request_xing <= 1'b1;
      end else if (table_finish) begin
        table_request_xing <= 1'b0;
      end
    end
  end

  // The access operands have no reset. An access that a host reset abandons may still be under
  // way in the core, and it must keep its own index and data until the core acknowledges it.
  always_ff @(posedge clk_host) begin
    if (table_start) begin
      table_write_xing <= reg_write;
      table_index_xing <= table_entry;
      table_wdata_xing <= reg_wdata;
    end
  end

  // TABLE ACCESS, CORE SIDE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_request_seen_xing <= 1'b0;
      table_busy_xing <= 1'b0;
      table_done_xing <= 1'b0;
    end else begin
      table_request_seen_xing <= table_request_xing;

      if (!table_busy_xing) begin
        table_busy_xing <= table_request_seen_xing;
      end else if (table_done_xing && !table_request_seen_xing) begin
        table_busy_xing <= 1'b0;
      end

      if (tbl_req && tbl_ack) begin
        table_done_xing <= 1'b1;
      end else if (table_done_xing && !table_request_seen_xing) begin
        table_done_xing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (tbl_req && tbl_ack) begin
      table_rdata_xing <= tbl_rdata;
    end
  end

  assign tbl_req = table_busy_xing && !table_done_xing;
  assign tbl_write = table_write_xing;
  assign tbl_index = table_index_xing;
  assign tbl_wdata = table_wdata_xing;

  // CONTROL TO THE CORE
  // The correlator and the peak unit see CONTROL only through these flops. A host reset sets it
  // between CK_CORE edges, and several flops sampling it directly could disagree.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_seen_xing <= 1'b1;
      centre_seen_xing <= 1'b1;
    end else begin
      enable_seen_xing <= control_enable_xing;
      centre_seen_xing <= control_centre_xing;
    end
  end

  assign cfg_enable = enable_seen_xing;
  assign cfg_centre_previous = centre_seen_xing;

  // STATUS COPIES
  logic [2:0] settle_count;                       // CK_CORE cycles since the core reset, to 5
  logic       counts_primed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_xing <= 1'b0;
      occupied_xing <= '0;
      busy_xing <= 1'b0;
      input_reset_xing <= 1'b1;
      dropped_xing <= '0;
      protocol_xing <= '0;
    end else begin
      ready_xing <= table_ready;
      occupied_xing <= occupied;
      busy_xing <= correlator_busy;
      input_reset_xing <= smp_in_reset;
      dropped_xing <= dropped_pairs;
      protocol_xing <= protocol_errors;
    end
  end

  // The input side's counts keep their value across a core reset and reach these copies through
  // three registers after it, so a change counts as an event only once they have settled.
  assign counts_primed = settle_count == 3'd5;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= '0;
    end else if (!counts_primed) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // COUNTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      results_count_xing <= '0;
      bad_count_xing <= '0;
      dark_count_xing <= '0;
    end else begin
      if (result_made) begin
        results_count_xing <= results_count_xing + 16'd1;
      end
      if (bad_pair) begin
        bad_count_xing <= bad_count_xing + 16'd1;
      end
      if (dark_pair) begin
        dark_count_xing <= dark_count_xing + 16'd1;
      end
    end
  end

  // EVENTS
  logic [3:0] event_now;
  logic [3:0] events_clear;

  assign event_now[EVENT_BAD] = bad_pair;
  assign event_now[EVENT_DROPPED] = counts_primed && dropped_pairs != dropped_xing;
  assign event_now[EVENT_PROTOCOL] = counts_primed && protocol_errors != protocol_xing;
  assign event_now[EVENT_DARK] = dark_pair;

  // A clear mask lasts two CK_CORE cycles and is applied in the first only.
  assign events_clear = clear_taken_xing ? 4'b0000 : events_clear_xing;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events_xing <= '0;
      clear_taken_xing <= 1'b0;
    end else begin
      events_xing <= (events_xing & ~events_clear) | event_now;
      clear_taken_xing <= |events_clear_xing;
    end
  end

endmodule
