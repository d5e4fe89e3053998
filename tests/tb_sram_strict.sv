module tb_sram_strict;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 512;
  localparam int LATE_CYCLES = 100;
  localparam int HOLD_CYCLES = 10;
  localparam int STREAM_CYCLES = 64;
  localparam int SAME_WORD = 77;

  // CLOCK, GATES AND MACRO
  logic        clock = 1'b0;
  logic        enable0 = 1'b0;
  logic        write0 = 1'b0;
  logic [8:0]  address0 = '0;
  logic [31:0] data0 = '0;
  logic        enable1 = 1'b0;
  logic [8:0]  address1 = '0;
  logic [31:0] dout0;
  logic [31:0] dout1;
  wire         clock0;
  wire         clock1;

  sky130_fd_sc_hd__sdlclkp_4 u_clock0_gate (
    .CLK  (clock),
    .GATE (enable0),
    .SCE  (1'b0),
    .GCLK (clock0)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_clock1_gate (
    .CLK  (clock),
    .GATE (enable1),
    .SCE  (1'b0),
    .GCLK (clock1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock0),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (data0),
    .dout0  (dout0),
    .clk1   (clock1),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (dout1)
  );

  // BENCH STATE
  string case_name;
  real   period;
  int    errors = 0;
  int    checks = 0;
  logic [31:0] dout1_at_edge;

  function automatic logic [31:0] word_data(int word);
    return 32'hA500_0000 ^ (32'(word) * 32'h0001_0203);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns in %s: %s", $realtime, case_name, message);
  endfunction

  task automatic check_read(int word);
    checks++;
    if (dout1_at_edge !== word_data(word))
      fail($sformatf("port 1 read %h from word %0d, expected %h", dout1_at_edge, word, word_data(word)));
  endtask

  // One clock edge. The inputs change while the clock is low and port 1's data is taken at the
  // edge, so that no simulator orders the gated clocks against the bench's own assignments.
  task automatic step(logic port0, logic write, int word0, logic port1, int word1);
    enable0 = port0;
    write0 = write;
    address0 = 9'(word0);
    data0 = word_data(word0);
    enable1 = port1;
    address1 = 9'(word1);
    @(posedge clock);
    dout1_at_edge = dout1;
    @(negedge clock);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 1'b0, 0, 1'b0, 0);
  endtask

  // CLOCK
  initial begin
    period = 10.0;
    if ($value$plusargs("period_ns=%f", period))
      $display("clock period %0.3f ns", period);
    forever begin
      #(period / 2.0);
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
    end
  end

  // CASES
  // Port 0 writes a word, both gates stay shut for LATE_CYCLES edges, and port 1 reads the word.
  task automatic run_late_read();
    int word;

    word = 301;
    idle(4);
    step(1'b1, 1'b1, word, 1'b0, 0);
    idle(LATE_CYCLES - 1);
    step(1'b0, 1'b0, 0, 1'b1, word);
    idle(1);
    check_read(word);

    // Behind its stopped clock the port keeps the word it read.
    idle(HOLD_CYCLES);
    check_read(word);
  endtask

  // Both gates open from the first edge on and port 1 never idles: each edge writes one word on
  // port 0 and reads the word written one edge before on port 1.
  task automatic run_from_reset();
    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
      step(1'b1, 1'b1, cycle, 1'b1, (cycle + WORDS - 1) % WORDS);
      if (cycle >= 2)
        check_read(cycle - 2);
    end
    step(1'b0, 1'b0, 0, 1'b1, 0);
    check_read(STREAM_CYCLES - 2);
  endtask

  // Port 0 writes SAME_WORD and port 1 reads it at one edge, after a stream of other words. The
  // macro leaves that read undefined, so its data is not checked and the model must raise its error.
  task automatic run_same_edge();
    for (int cycle = 0; cycle < 8; cycle++)
      step(1'b1, 1'b1, cycle, 1'b1, (cycle + WORDS - 1) % WORDS);
    idle(4);
    step(1'b1, 1'b1, SAME_WORD, 1'b1, SAME_WORD);
    idle(4);
    $display("same_edge: port 0 wrote word %0d while port 1 read it", SAME_WORD);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    if (case_name == "late_read")
      run_late_read();
    else if (case_name == "from_reset")
      run_from_reset();
    else if (case_name == "same_edge")
      run_same_edge();
    else
      fail("unknown case, give +case=late_read, from_reset or same_edge");
    if (case_name != "same_edge" && checks == 0)
      fail("no read was checked");
    $display("%s: %0d reads checked, %0d failed", case_name, checks, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d failed checks", errors);
    end else if (case_name == "same_edge") begin
      $display("same_edge: the model's error alone decides this case");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
