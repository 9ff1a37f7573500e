// Behavioural memory with planted faults

package msdd_bist_fault_pkg;
  typedef enum int {NONE, STUCK_AT_0, STUCK_AT_1, ALIAS, LAST_READ} fault_t;
endpackage

module msdd_bist_memory #(
  parameter int WIDTH = 32
) (
  input  logic        clk,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata
);

  import msdd_bist_fault_pkg::*;

  // Fault selection, set by the bench between sessions
  fault_t     fault = NONE;
  logic [7:0] fault_addr = '0;
  int         fault_bit = 0;
  logic [7:0] alias_addr = '0;

  logic [WIDTH-1:0] cells [256];
  logic             en_pin = 1'b0;
  logic             req_pin = 1'b0;
  logic             write_pin = 1'b0;
  logic [7:0]       addr_pin = '0;
  logic [31:0]      wdata_pin = '0;
  logic [WIDTH-1:0] dout = '0;

  // Count reads of the faulty address, so a fault can show in the session's last read alone
  int reads = 0;

  function automatic logic [WIDTH-1:0] faulty(logic [7:0] addr, logic [WIDTH-1:0] value);
    if (addr == fault_addr && fault == LAST_READ && reads == 9)
      value[fault_bit] = ~value[fault_bit];
    if (addr == fault_addr && fault == STUCK_AT_0)
      value[fault_bit] = 1'b0;
    if (addr == fault_addr && fault == STUCK_AT_1)
      value[fault_bit] = 1'b1;
    return value;
  endfunction

  // Launch registers, macro access and capture register, as in the wrappers
  always_ff @(posedge clk) begin
    en_pin <= bist_en;
    req_pin <= bist_req;
    write_pin <= bist_write;
    addr_pin <= bist_addr;
    wdata_pin <= bist_wdata;
    if (en_pin && req_pin) begin
      if (write_pin) begin
        cells[addr_pin] <= wdata_pin[WIDTH-1:0];
        if (fault == ALIAS && addr_pin == alias_addr)
          cells[fault_addr] <= wdata_pin[WIDTH-1:0];
      end else begin
        dout <= faulty(addr_pin, cells[addr_pin]);
        if (addr_pin == fault_addr)
          reads <= reads + 1;
      end
    end
  end

  // Drive the unused upper half of a narrow macro with noise, which the comparator must ignore
  if (WIDTH == 32) begin : g_wide
    always_ff @(posedge clk)
      rdata <= dout;
  end else begin : g_narrow
    always_ff @(posedge clk)
      rdata <= {16'($urandom), dout[15:0]};
  end

endmodule
