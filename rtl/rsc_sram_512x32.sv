// Dual-port 512x32 SRAM macro with a strong inverter on every address pin.
module rsc_sram_512x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [8:0] addr0_n;
  logic [8:0] addr1_n;
  logic [8:0] addr0_pin;
  logic [8:0] addr1_pin;

  assign addr0_n = ~addr0;
  assign addr1_n = ~addr1;

  // ADDRESS DRIVERS
  // The macro allows 40 ps of transition on its address pins, which only a large inverter
  // placed against the pin meets. Hold delay must stay upstream of these cells.
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : gen_addr
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv (
      .A (addr0_n[bit_index]),
      .Y (addr0_pin[bit_index])
    );

    sky130_fd_sc_hd__clkinv_8 u_addr1_inv (
      .A (addr1_n[bit_index]),
      .Y (addr1_pin[bit_index])
    );
  end

  // MACRO
  // Every write is a whole word, so the byte mask is tied high.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0_pin),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

endmodule
