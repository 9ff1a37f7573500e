// Survivor memory with a stuck cell

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x16_c2_bm_bist_stuck #(
  parameter logic [7:0] STUCK_ADDRESS = 8'h5A,
  parameter int         STUCK_BIT = 3
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  wire [15:0] memory_dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_memory (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (memory_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Port in use, as the model selects it
  wire       clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire       read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Remember whether the last read hit the stuck cell
  reg stuck_read = 1'b0;

  always @(posedge clock) begin
    if (enable && read && !write) begin
      stuck_read <= (address == STUCK_ADDRESS);
    end
  end

  // Read the cell as 0 whatever was written
  assign A_DOUT = stuck_read ? (memory_dout & ~(16'd1 << STUCK_BIT)) : memory_dout;

endmodule
