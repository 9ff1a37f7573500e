// APB and core domain crossing

module msdd_cdc
  import msdd_pkg::*;
(
  // APB domain
  input  logic                  pclk,
  input  logic                  apb_rst_n,
  input  logic                  rst_n,
  input  logic                  commit,
  input  logic [31:0]           doppler_base,
  input  logic [31:0]           doppler_delta,
  input  logic [7:0]            forget,
  input  logic                  bist_request,
  output logic                  core_alive,
  output logic                  commit_busy,
  output logic                  commit_done,
  output logic                  status_idle,
  output logic                  status_core_ready,
  output logic                  status_bist_busy,
  output logic                  status_bist_done,
  output logic [ALL_MACROS-1:0] status_result,
  output logic [15:0]           status_dropped,
  output logic [15:0]           status_discarded,
  output logic [15:0]           status_accepted,
  output logic [15:0]           status_sent,

  // Core domain
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  presetn,
  output logic [31:0]           cfg_doppler_base,
  output logic [31:0]           cfg_doppler_delta,
  output logic [7:0]            cfg_forget,
  output logic                  cfg_valid,
  output logic                  bist_start,
  input  logic                  idle,
  input  logic                  bist_busy,
  input  logic                  bist_ended,
  input  logic [ALL_MACROS-1:0] result,
  input  logic [15:0]           dropped,
  input  logic [15:0]           discarded,
  input  logic [15:0]           accepted,
  input  logic [15:0]           sent
);

  localparam int STATUS_W = 5 + ALL_MACROS + 64;

  // Each domain sees the other's reset
  // These outputs are read as data, never as a reset, so the test-mode bypass
  // is tied off to keep the foreign reset port out of the logic behind them.
  logic apb_alive;

  msdd_reset_sync u_core_seen (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_alive)
  );

  msdd_reset_sync u_apb_seen (
    .clk        (clk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (apb_alive)
  );

  // Configuration, APB side
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        resend;
  logic [31:0] committed_base;
  logic [31:0] committed_delta;
  logic [7:0]  committed_forget;

  assign commit_busy = cfg_req || cfg_ack_sync;

  // After either reset the committed set goes to the core again without a COMMIT write.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
      resend <= 1'b1;
      commit_done <= 1'b0;
    end else if (!core_alive) begin
      cfg_req <= 1'b0;
      resend <= 1'b1;
    end else if (commit) begin
      cfg_req <= 1'b1;
      resend <= 1'b0;
      commit_done <= 1'b0;
    end else if (cfg_req && cfg_ack_sync) begin
      cfg_req <= 1'b0;
      commit_done <= 1'b1;
    end else if (resend && !cfg_req && !cfg_ack_sync) begin
      cfg_req <= 1'b1;
      resend <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      committed_base <= DOPPLER_BASE_RESET;
      committed_delta <= DOPPLER_DELTA_RESET;
      committed_forget <= FORGET_RESET;
    end else if (commit && core_alive) begin
      committed_base <= doppler_base;
      committed_delta <= doppler_delta;
      committed_forget <= forget;
    end
  end

  // Configuration, core side
  logic cfg_req_sync;
  logic cfg_ack;
  logic cfg_take;

  msdd_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign cfg_take = cfg_req_sync && apb_alive && !cfg_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack <= 1'b1;
      cfg_valid <= 1'b1;
    end else if (!(cfg_req_sync && apb_alive)) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_doppler_base <= DOPPLER_BASE_RESET;
      cfg_doppler_delta <= DOPPLER_DELTA_RESET;
      cfg_forget <= FORGET_RESET;
    end else if (cfg_take) begin
      cfg_doppler_base <= committed_base;
      cfg_doppler_delta <= committed_delta;
      cfg_forget <= committed_forget;
    end
  end

  msdd_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  // BIST start, as a toggle
  logic bist_toggle;
  logic bist_toggle_sync;
  logic bist_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      bist_toggle <= 1'b0;
    else if (!core_alive)
      bist_toggle <= 1'b0;
    else if (bist_request)
      bist_toggle <= ~bist_toggle;
  end

  msdd_sync u_bist_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_toggle),
    .q     (bist_toggle_sync)
  );

  // While the APB side is in reset its toggle returns to 0 and must not start a session.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_seen <= 1'b0;
    else
      bist_seen <= bist_toggle_sync;
  end

  assign bist_start = apb_alive && bist_toggle_sync != bist_seen;

  // Status, core side
  logic [STATUS_W-1:0] snapshot;
  logic                status_req;
  logic                status_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync && apb_alive) begin
      status_req <= 1'b1;
    end else if (status_req && (status_ack_sync || !apb_alive)) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_req && !status_ack_sync)
      snapshot <= {idle, cfg_valid, bist_busy, bist_ended, bist_seen, result, dropped, discarded, accepted, sent};
  end

  // Status, APB side
  logic                status_req_sync;
  logic                status_ack;
  logic [STATUS_W-1:0] copy;
  logic                copy_idle;
  logic                copy_cfg_valid;
  logic                copy_bist_busy;
  logic                copy_bist_ended;
  logic                copy_bist_seen;

  msdd_sync u_status_req_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
      copy <= '0;
    end else if (!core_alive) begin
      status_ack <= 1'b0;
      copy <= '0;
    end else if (status_req_sync && !status_ack) begin
      status_ack <= 1'b1;
      copy <= snapshot;
    end else if (!status_req_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  msdd_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign {copy_idle, copy_cfg_valid, copy_bist_busy, copy_bist_ended, copy_bist_seen,
          status_result, status_dropped, status_discarded, status_accepted, status_sent} = copy;

  // Show a session as pending from the start write until the core has taken it.
  assign status_idle = copy_idle;
  assign status_core_ready = copy_cfg_valid && core_alive;
  assign status_bist_busy = copy_bist_busy;
  assign status_bist_done = copy_bist_ended && bist_toggle == copy_bist_seen;

endmodule
