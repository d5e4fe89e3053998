// Asynchronous FIFO with Gray pointers and a word presented to the reader as soon as it is visible.
module rsc_async_fifo #(
  parameter int WIDTH = 78,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // POINTERS
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;       // read pointer in the write domain
  logic                  push;
  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_seen;      // write pointer in the read domain
  logic [ADDRESS_BITS:0] write_gray_visible;

  // WRITE END
  rsc_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign wr_full = (write_gray == {~read_gray_seen[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_seen[ADDRESS_BITS-2:0]});
  assign push = wr_en & ~wr_full & ~wr_clear;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage is written on the write clock only.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= wr_data;
    end
  end

  // READ END
  rsc_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // The write pointer takes one more register than the clear, so a write end reset always reaches
  // rd_clear first and its jump of the pointer never pops stale words.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_visible <= '0;
    end else begin
      write_gray_visible <= write_gray_seen;
    end
  end

  assign rd_valid = ~rd_clear & (read_gray != write_gray_visible);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign rd_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
