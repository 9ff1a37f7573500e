// APB and core domain crossing

module msdd_cdc
  import msdd_pkg::*;
(
  // APB domain
  input  logic                  pclk,
  input  logic                  apb_rst_n,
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
  // Each side sends a flag that its own reset clears and its first clock edge after the release sets, and the other
  // side samples it through two flops of its own clock, so that every register that reads the other side's reset
  // state sees it change only on its own clock's edges. The APB side's pair has no reset: presetn leaves it
  // sampling, so the core is not taken for absent while only the APB domain is reset.
  logic core_up;
  logic core_seen_stage;
  logic apb_up;
  logic apb_alive;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    core_seen_stage <= core_up;
    core_alive <= core_seen_stage;
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      apb_up <= 1'b0;
    else
      apb_up <= 1'b1;
  end

  msdd_sync u_apb_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_up),
    .q     (apb_alive)
  );

  // Configuration, APB side
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_ack_late;
  logic        resend;
  logic        set_load;
  logic        reset_load;
  logic [31:0] committed_base;
  logic [31:0] committed_delta;
  logic [7:0]  committed_forget;

  // A held COMMIT waits a cycle longer for the acknowledge to fall, so that when a core reset clears it the
  // synchronized core_alive has fallen first and the write is refused.
  assign commit_busy = cfg_req || cfg_ack_sync || cfg_ack_late;

  // The committed set has no reset, so that presetn never changes it while the core may be sampling it
  // A COMMIT loads it where the write acts, which the domain's reset holds off because the bus may stay selected
  // through the reset. The reset-value set loads in the first cycle after the release, with its transfer, unless
  // a COMMIT acts there.
  assign set_load = commit && apb_rst_n;
  assign reset_load = apb_rst_n && !apb_up;

  always_ff @(posedge pclk) begin
    if (set_load) begin
      committed_base <= doppler_base;
      committed_delta <= doppler_delta;
      committed_forget <= forget;
    end else if (reset_load) begin
      committed_base <= DOPPLER_BASE_RESET;
      committed_delta <= DOPPLER_DELTA_RESET;
      committed_forget <= FORGET_RESET;
    end
  end

  // After either reset the committed set goes to the core again without a COMMIT write
  // A core reset asks for the set again, and the transfer starts once the one out has ended, while the core may
  // still be in reset: the core takes it after its release, and the set held for it cannot change meanwhile,
  // because the register file refuses COMMIT while the core is seen in reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
      resend <= 1'b1;
      commit_done <= 1'b0;
    end else begin
      if (commit) begin
        cfg_req <= 1'b1;
        commit_done <= 1'b0;
      end else if (cfg_req && cfg_ack_sync) begin
        cfg_req <= 1'b0;
        commit_done <= 1'b1;
      end else if (resend && !cfg_req && !cfg_ack_sync) begin
        cfg_req <= 1'b1;
      end
      if (!core_alive)
        resend <= 1'b1;
      else if (commit || (resend && !cfg_req && !cfg_ack_sync))
        resend <= 1'b0;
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

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      cfg_ack_late <= 1'b0;
    else
      cfg_ack_late <= cfg_ack_sync;
  end

  // BIST start, as a toggle
  logic       bist_toggle;
  logic       bist_toggle_stage;
  logic       bist_toggle_sync;
  logic       bist_seen;
  logic [2:0] bist_primed;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      bist_toggle <= 1'b0;
    else if (bist_request)
      bist_toggle <= ~bist_toggle;
  end

  msdd_sync u_bist_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_toggle),
    .q     (bist_toggle_stage)
  );

  // Take the toggle's first value after a core reset as the one seen, and start a session only on a later change
  // The toggle passes a third flop, so that when presetn returns it to 0 the synchronized apb_alive has fallen
  // before the change can reach the comparison, and the change starts nothing.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_toggle_sync <= 1'b0;
      bist_seen <= 1'b0;
      bist_primed <= '0;
    end else begin
      bist_toggle_sync <= bist_toggle_stage;
      bist_seen <= bist_toggle_sync;
      bist_primed <= {bist_primed[1:0], core_up};
    end
  end

  assign bist_start = bist_primed[2] && apb_alive && bist_toggle_sync != bist_seen;

  // Status, core side
  // The snapshot loads on a registered strobe that a core reset holds at 0, in the cycle before the request rises,
  // so it holds from the request to the next strobe, through a core reset too, while the APB side may copy it.
  logic [STATUS_W-1:0] snapshot;
  logic                snapshot_load;
  logic                status_req;
  logic                status_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      snapshot_load <= 1'b0;
    else
      snapshot_load <= !snapshot_load && !status_req && !status_ack_sync && apb_alive;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (snapshot_load) begin
      status_req <= 1'b1;
    end else if (status_req && (status_ack_sync || !apb_alive)) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_load)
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
