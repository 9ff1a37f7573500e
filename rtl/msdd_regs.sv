// APB register file

module msdd_regs
  import msdd_pkg::*;
(
  input  logic                  pclk,
  input  logic                  rst_n,

  input  logic                  access,
  input  logic                  write,
  input  logic [11:0]           address,
  input  logic [31:0]           wdata,
  output logic [31:0]           read_data,
  output logic                  error,
  output logic                  wait_request,
  input  logic                  response_error,

  output logic [31:0]           doppler_base,
  output logic [31:0]           doppler_delta,
  output logic [7:0]            forget,
  output logic                  commit,
  output logic                  bist_request,

  input  logic                  core_alive,
  input  logic                  commit_busy,
  input  logic                  commit_done,
  input  logic                  status_idle,
  input  logic                  status_core_ready,
  input  logic                  status_bist_busy,
  input  logic                  status_bist_done,
  input  logic [ALL_MACROS-1:0] status_result,
  input  logic [15:0]           status_dropped,
  input  logic [15:0]           status_discarded,
  input  logic [15:0]           status_accepted,
  input  logic [15:0]           status_sent
);

  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] BASE_ADDR        = 12'h004;
  localparam logic [11:0] DELTA_ADDR       = 12'h008;
  localparam logic [11:0] FORGET_ADDR      = 12'h00C;
  localparam logic [11:0] COMMIT_ADDR      = 12'h010;
  localparam logic [11:0] STATUS_ADDR      = 12'h014;
  localparam logic [11:0] BIST_CTRL_ADDR   = 12'h018;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h01C;
  localparam logic [11:0] DROPPED_ADDR     = 12'h020;
  localparam logic [11:0] DISCARDED_ADDR   = 12'h024;
  localparam logic [11:0] ACCEPTED_ADDR    = 12'h028;
  localparam logic [11:0] SENT_ADDR        = 12'h02C;

  localparam logic [31:0] BLOCK_ID = 32'h4D53_4444;

  logic [31:0] value;
  logic        known;
  logic        core_register;
  logic        read_only;
  logic        write_only;
  logic        illegal;
  logic        status_read;
  logic        access_error;

  // Decode the offset
  always_comb begin
    value = 32'd0;
    known = 1'b1;
    core_register = 1'b0;
    read_only = 1'b0;
    write_only = 1'b0;
    case (address)
      ID_ADDR: begin
        value = BLOCK_ID;
        read_only = 1'b1;
      end
      BASE_ADDR:        value = doppler_base;
      DELTA_ADDR:       value = doppler_delta;
      FORGET_ADDR:      value = {24'd0, forget};
      COMMIT_ADDR: begin
        core_register = write;
        write_only = 1'b1;
      end
      STATUS_ADDR: begin
        value = {25'd0, access_error, |status_result, status_bist_done, status_bist_busy,
                 status_core_ready, commit_done, status_idle};
        read_only = 1'b1;
      end
      BIST_CTRL_ADDR: begin
        core_register = write;
        write_only = 1'b1;
      end
      BIST_RESULT_ADDR: begin
        value = 32'(status_result);
        core_register = !write;
        read_only = 1'b1;
      end
      DROPPED_ADDR: begin
        value = {16'd0, status_dropped};
        core_register = !write;
        read_only = 1'b1;
      end
      DISCARDED_ADDR: begin
        value = {16'd0, status_discarded};
        core_register = !write;
        read_only = 1'b1;
      end
      ACCEPTED_ADDR: begin
        value = {16'd0, status_accepted};
        core_register = !write;
        read_only = 1'b1;
      end
      SENT_ADDR: begin
        value = {16'd0, status_sent};
        core_register = !write;
        read_only = 1'b1;
      end
      default:          known = 1'b0;
    endcase
  end

  // Core registers answer with an error while the core is in reset, and so does every access that the
  // register table does not allow: a write to a read-only register or a read of a write-only one.
  assign illegal = write ? read_only : write_only;
  assign error = !known || (core_register && !core_alive) || illegal;
  assign read_data = error ? 32'd0 : value;

  // Hold a COMMIT while the previous set is still crossing
  assign wait_request = write && address == COMMIT_ADDR && wdata[0] && commit_busy && core_alive;

  // Write strobes
  assign commit = access && !error && write && address == COMMIT_ADDR && wdata[0];
  assign bist_request = access && !error && write && address == BIST_CTRL_ADDR && wdata[0];

  // Access error flag, STATUS bit 6
  // It is set by the clock edge that ends an access phase answered with apb_pslverr = 1, and a read of
  // STATUS returns it and clears it. The two never meet: a read of STATUS is decoded in a setup phase,
  // when apb_pslverr is 0, and never errs.
  assign status_read = access && !write && address == STATUS_ADDR;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      access_error <= 1'b0;
    else
      access_error <= response_error || (access_error && !status_read);
  end

  // Configuration registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_base <= DOPPLER_BASE_RESET;
      doppler_delta <= DOPPLER_DELTA_RESET;
      forget <= FORGET_RESET;
    end else if (access && write) begin
      if (address == BASE_ADDR)
        doppler_base <= wdata;
      if (address == DELTA_ADDR)
        doppler_delta <= wdata;
      if (address == FORGET_ADDR)
        forget <= wdata[7:0];
    end
  end

endmodule
