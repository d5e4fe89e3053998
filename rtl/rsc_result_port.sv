// Result hand-over from the peak unit into the CK_HOST result queue.
module rsc_result_port (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [15:0] result_shift,
  input  logic [15:0] result_quality,
  input  logic [9:0]  result_index,
  output logic [2:0]  queue_count,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_shift,
  output logic [15:0] res_quality,
  output logic [9:0]  res_index
);

  localparam int DEPTH = 4;

  // CROSSING REGISTERS
  logic        request_xing;              // CK_CORE, hold register full
  logic [15:0] hold_shift_xing;
  logic [15:0] hold_quality_xing;
  logic [9:0]  hold_index_xing;
  logic        acknowledge_seen_xing;     // CK_CORE
  logic        request_seen_xing;         // CK_HOST
  logic        acknowledge_xing;          // CK_HOST
  logic [15:0] queue_shift_xing [DEPTH];
  logic [15:0] queue_quality_xing [DEPTH];
  logic [9:0]  queue_index_xing [DEPTH];

  // CORE SIDE
  logic take;

  assign result_ready = !request_xing && !acknowledge_seen_xing;
  assign take = result_valid && result_ready;

  // Only acknowledge_seen_xing samples the acknowledge. A host reset can clear it between CK_CORE
  // edges, and one sampling flop keeps the request and the hold register in step when it does.
  // It leaves reset set, so a new request waits until an old acknowledge has been seen low.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_seen_xing <= 1'b1;
      request_xing <= 1'b0;
    end else begin
      acknowledge_seen_xing <= acknowledge_xing;
      if (take) begin
        request_xing <= 1'b1;
      end else if (acknowledge_seen_xing) begin
        request_xing <= 1'b0;
      end
    end
  end

  // The held result has no reset, so that a core reset during the host's capture cannot change it.
  always_ff @(posedge clk_core) begin
    if (take) begin
      hold_shift_xing <= result_shift;
      hold_quality_xing <= result_quality;
      hold_index_xing <= result_index;
    end
  end

  // HOST SIDE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] load;
  logic             pop;
  logic             room;
  logic             push;

  assign pop = valid[0] && res_ready;
  assign room = !valid[DEPTH-1] || pop;
  assign push = request_seen_xing && !acknowledge_xing && room;

  // Only request_seen_xing samples the request, as on the core side.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      request_seen_xing <= 1'b0;
      acknowledge_xing <= 1'b0;
    end else begin
      request_seen_xing <= request_xing;
      if (push) begin
        acknowledge_xing <= 1'b1;
      end else if (!request_seen_xing) begin
        acknowledge_xing <= 1'b0;
      end
    end
  end

  // RESULT QUEUE
  // head in entry 0
  assign kept = pop ? (valid >> 1) : valid;

  // first free entry
  assign load = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      valid <= '0;
    end else begin
      valid <= kept | load;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_shift_xing[i] <= '0;
        queue_quality_xing[i] <= '0;
        queue_index_xing[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        if (pop) begin
          queue_shift_xing[i] <= queue_shift_xing[i + 1];
          queue_quality_xing[i] <= queue_quality_xing[i + 1];
          queue_index_xing[i] <= queue_index_xing[i + 1];
        end
      end

      // load after the move down
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          queue_shift_xing[i] <= hold_shift_xing;
          queue_quality_xing[i] <= hold_quality_xing;
          queue_index_xing[i] <= hold_index_xing;
        end
      end
    end
  end

  // PORT
  always_comb begin
    queue_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + 3'(valid[i]);
    end
  end

  assign res_valid = valid[0];
  assign res_shift = queue_shift_xing[0];
  assign res_quality = queue_quality_xing[0];
  assign res_index = queue_index_xing[0];

endmodule
