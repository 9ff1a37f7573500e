// Release 2.0 against 2.1, 256x16 SRAM wrapper

module equiv_sram_256x16 (
  input logic        clk,
  input logic        rst_n,
  input logic        req,
  input logic        write,
  input logic [7:0]  addr,
  input logic [15:0] wdata,
  input logic        bist_en,
  input logic        bist_req,
  input logic        bist_write,
  input logic [7:0]  bist_addr,
  input logic [15:0] bist_wdata,
  input logic [15:0] dout
);

  msdd_sram_256x16_r20 r20 (
    .clk, .rst_n, .req, .write, .addr, .wdata, .rdata (),
    .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata
  );

  msdd_sram_256x16 r21 (
    .clk, .rst_n, .req, .write, .addr, .wdata, .rdata (),
    .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata
  );

  // Share the macro's read data
  assign r20.u_macro.A_DOUT = dout;
  assign r21.u_macro.A_DOUT = dout;

  // Start in reset, with equal values in the registers that have none
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (r20.addr_pin == r21.addr_pin);
      assume (r20.din_pin == r21.din_pin);
      assume (r20.bist_addr_pin == r21.bist_addr_pin);
      assume (r20.bist_din_pin == r21.bist_din_pin);
      assume (r20.rdata == r21.rdata);
    end
  end

  // Compare the enables, tie-offs and read data in every cycle
  always_comb begin
    assert (r20.u_macro.A_MEN == r21.u_macro.A_MEN);
    assert (r20.u_macro.A_WEN == r21.u_macro.A_WEN);
    assert (r20.u_macro.A_REN == r21.u_macro.A_REN);
    assert (r20.u_macro.A_BIST_EN == r21.u_macro.A_BIST_EN);
    assert (r20.u_macro.A_BIST_MEN == r21.u_macro.A_BIST_MEN);
    assert (r20.u_macro.A_BIST_WEN == r21.u_macro.A_BIST_WEN);
    assert (r20.u_macro.A_BIST_REN == r21.u_macro.A_BIST_REN);
    assert (r20.u_macro.A_DLY == r21.u_macro.A_DLY);
    assert (r20.u_macro.A_BM == r21.u_macro.A_BM);
    assert (r20.u_macro.A_BIST_BM == r21.u_macro.A_BIST_BM);
    assert (r20.rdata == r21.rdata);
  end

  // Compare address and data only under their port's memory enable
  // The macro samples address and data at a clock edge only while the memory enable of the port is high, so
  // what the pins carry between requests cannot reach the array or the read data.
  always_comb begin
    if (r20.u_macro.A_MEN) begin
      assert (r20.u_macro.A_ADDR == r21.u_macro.A_ADDR);
      assert (r20.u_macro.A_DIN == r21.u_macro.A_DIN);
    end
    if (r20.u_macro.A_BIST_MEN) begin
      assert (r20.u_macro.A_BIST_ADDR == r21.u_macro.A_BIST_ADDR);
      assert (r20.u_macro.A_BIST_DIN == r21.u_macro.A_BIST_DIN);
    end
  end

endmodule
