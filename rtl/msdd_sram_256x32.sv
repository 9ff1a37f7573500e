// 256x32 SRAM wrapper

module msdd_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr_pin;
  logic [31:0] din_pin;
  logic        bist_en_pin;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr_pin;
  logic [31:0] bist_din_pin;
  logic [31:0] dout;

  // Launch enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      bist_en_pin <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      men <= req;
      wen <= req & write;
      ren <= req & ~write;
      bist_en_pin <= bist_en;
      bist_men <= bist_req;
      bist_wen <= bist_req & bist_write;
      bist_ren <= bist_req & ~bist_write;
    end
  end

  // Launch address and data on a request
  // The macro reads them only with its memory enable high, which the same request sets, so between requests they
  // hold and synthesis gates their clock.
  always_ff @(posedge clk) begin
    if (req) begin
      addr_pin <= addr;
      din_pin <= wdata;
    end
    if (bist_req) begin
      bist_addr_pin <= bist_addr;
      bist_din_pin <= bist_wdata;
    end
  end

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_pin),
    .A_DIN       (din_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr_pin),
    .A_BIST_DIN  (bist_din_pin),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Capture read data
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
