// APB3 slave

module msdd_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] wdata,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        wait_request
);

  assign write = apb_pwrite;
  assign address = apb_paddr;
  assign wdata = apb_pwdata;

  // Act once per transfer, normally in its setup cycle
  // An access phase whose setup fell in the reset's release is served one
  // cycle late instead of hanging the bus.
  assign access = apb_psel && !apb_pready && !wait_request;

  // Register the response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && error;
      apb_prdata <= (access && !apb_pwrite) ? read_data : 32'd0;
    end
  end

endmodule
