// Drafthorse-MSDD top level

module msdd_top
  import msdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [WORD_W-1:0]      in_data,
  input  logic [DESC_W-1:0]      in_desc,
  output logic                   in_ready,

  output logic                   out_valid,
  output logic                   out_first,
  output logic [WORD_W-1:0]      out_data,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  msdd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  msdd_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Configuration and status crossing
  logic [31:0]           cfg_doppler_base;
  logic [31:0]           cfg_doppler_delta;
  logic [7:0]            cfg_forget;
  logic                  cfg_valid;
  logic                  apb_bist_start;
  logic                  core_idle;
  logic                  session;
  logic                  session_ended;
  logic [ALL_MACROS-1:0] bist_result;
  logic [15:0]           dropped;
  logic [15:0]           discarded;
  logic [15:0]           accepted;
  logic [15:0]           sent;

  logic                  commit;
  logic                  bist_request;
  logic [31:0]           doppler_base;
  logic [31:0]           doppler_delta;
  logic [7:0]            forget;
  logic                  core_alive;
  logic                  commit_busy;
  logic                  commit_done;
  logic                  status_idle;
  logic                  status_core_ready;
  logic                  status_bist_busy;
  logic                  status_bist_done;
  logic [ALL_MACROS-1:0] status_result;
  logic [15:0]           status_dropped;
  logic [15:0]           status_discarded;
  logic [15:0]           status_accepted;
  logic [15:0]           status_sent;

  msdd_cdc u_cdc (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .commit            (commit),
    .doppler_base      (doppler_base),
    .doppler_delta     (doppler_delta),
    .forget            (forget),
    .bist_request      (bist_request),
    .core_alive        (core_alive),
    .commit_busy       (commit_busy),
    .commit_done       (commit_done),
    .status_idle       (status_idle),
    .status_core_ready (status_core_ready),
    .status_bist_busy  (status_bist_busy),
    .status_bist_done  (status_bist_done),
    .status_result     (status_result),
    .status_dropped    (status_dropped),
    .status_discarded  (status_discarded),
    .status_accepted   (status_accepted),
    .status_sent       (status_sent),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .cfg_valid         (cfg_valid),
    .bist_start        (apb_bist_start),
    .idle              (core_idle),
    .bist_busy         (session),
    .bist_ended        (session_ended),
    .result            (bist_result),
    .dropped           (dropped),
    .discarded         (discarded),
    .accepted          (accepted),
    .sent              (sent)
  );

  // APB slave and registers
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        reg_wait;

  msdd_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access       (reg_access),
    .write        (reg_write),
    .address      (reg_address),
    .wdata        (reg_wdata),
    .read_data    (reg_read_data),
    .error        (reg_error),
    .wait_request (reg_wait)
  );

  msdd_regs u_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .access            (reg_access),
    .write             (reg_write),
    .address           (reg_address),
    .wdata             (reg_wdata),
    .read_data         (reg_read_data),
    .error             (reg_error),
    .wait_request      (reg_wait),
    .response_error    (apb_pslverr),
    .doppler_base      (doppler_base),
    .doppler_delta     (doppler_delta),
    .forget            (forget),
    .commit            (commit),
    .bist_request      (bist_request),
    .core_alive        (core_alive),
    .commit_busy       (commit_busy),
    .commit_done       (commit_done),
    .status_idle       (status_idle),
    .status_core_ready (status_core_ready),
    .status_bist_busy  (status_bist_busy),
    .status_bist_done  (status_bist_done),
    .status_result     (status_result),
    .status_dropped    (status_dropped),
    .status_discarded  (status_discarded),
    .status_accepted   (status_accepted),
    .status_sent       (status_sent)
  );

  // West port and queue
  logic              hold;
  logic              clear;
  logic              space_next;
  logic              word_write;
  logic [7:0]        word_index;
  logic [WORD_W-1:0] word_data;
  logic              burst_first;
  logic [DESC_W-1:0] burst_desc;
  logic              burst_push;
  logic              ingest_open;
  logic              ingest_discard;

  msdd_ingest u_ingest (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_desc     (in_desc),
    .in_ready    (in_ready),
    .cfg_valid   (cfg_valid),
    .hold        (hold),
    .space_next  (space_next),
    .word_write  (word_write),
    .word_index  (word_index),
    .word_data   (word_data),
    .burst_first (burst_first),
    .burst_desc  (burst_desc),
    .burst_push  (burst_push),
    .open        (ingest_open),
    .discard     (ingest_discard),
    .dropped     (dropped),
    .accepted    (accepted)
  );

  logic                      word_read;
  logic [7:0]                read_index;
  logic                      burst_pop;
  logic [WORD_W-1:0]         read_data;
  logic [DESC_W-1:0]         read_desc;
  logic [3:0]                queue_count;
  logic                      mem_quiet;
  logic                      bist_en;
  logic                      bist_req;
  logic                      bist_write;
  logic [7:0]                bist_addr;
  logic [31:0]               bist_wdata;
  logic [TOP_MACROS*32-1:0]  bist_rdata;

  msdd_queue u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .word_write  (word_write),
    .word_index  (word_index),
    .word_data   (word_data),
    .burst_first (burst_first),
    .burst_desc  (burst_desc),
    .burst_push  (burst_push),
    .space_next  (space_next),
    .word_read   (word_read),
    .read_index  (read_index),
    .burst_pop   (burst_pop),
    .read_data   (read_data),
    .read_desc   (read_desc),
    .count       (queue_count),
    .clear       (clear),
    .mem_quiet   (mem_quiet),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  // Queue BIST
  logic                  bist_run;
  logic                  top_done;
  logic [TOP_MACROS-1:0] top_fail;

  msdd_bist #(
    .MACROS (TOP_MACROS)
  ) u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_run),
    .mem_quiet  (mem_quiet),
    .busy       (),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata),
    .done       (top_done),
    .fail       (top_fail)
  );

  // Dispatch
  logic [DETECTORS-1:0] free_view;
  logic [DETECTORS-1:0] grant;
  logic [DETECTORS-1:0] bus_valid [DETECTORS+1];
  logic [DETECTORS-1:0] bus_first [DETECTORS+1];
  logic [DETECTORS-1:0] bus_last [DETECTORS+1];
  logic [WORD_W-1:0]    bus_data [DETECTORS+1];
  logic [DESC_W-1:0]    bus_desc [DETECTORS+1];
  logic                 dispatch_idle;
  logic [3:0]           held;

  msdd_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hold       (hold),
    .clear      (clear),
    .count      (queue_count),
    .smp_free   (free_view),
    .grant      (grant),
    .word_read  (word_read),
    .read_index (read_index),
    .burst_pop  (burst_pop),
    .read_data  (read_data),
    .read_desc  (read_desc),
    .bus_valid  (bus_valid[0]),
    .bus_first  (bus_first[0]),
    .bus_last   (bus_last[0]),
    .bus_data   (bus_data[0]),
    .bus_desc   (bus_desc[0]),
    .idle       (dispatch_idle),
    .held       (held)
  );

  // Bus stages, one beside each instance
  logic [DETECTORS-1:0] free_chain [DETECTORS+1];
  logic                 res_valid_chain [DETECTORS+1];
  logic                 res_first_chain [DETECTORS+1];
  logic [WORD_W-1:0]    res_data_chain [DETECTORS+1];
  logic [DETECTORS-1:0] req_chain [DETECTORS+1];
  logic [DETECTORS-1:0] grant_chain [DETECTORS+1];

  logic                 smp_valid [DETECTORS];
  logic                 smp_first [DETECTORS];
  logic                 smp_last [DETECTORS];
  logic [WORD_W-1:0]    smp_data [DETECTORS];
  logic [DESC_W-1:0]    smp_desc [DETECTORS];
  logic                 smp_free [DETECTORS];
  logic                 res_req [DETECTORS];
  logic                 res_grant [DETECTORS];
  logic                 res_valid [DETECTORS];
  logic                 res_first [DETECTORS];
  logic [WORD_W-1:0]    res_data [DETECTORS];

  assign free_chain[DETECTORS] = '0;
  assign free_view = free_chain[0];
  assign res_valid_chain[0] = 1'b0;
  assign res_first_chain[0] = 1'b0;
  assign res_data_chain[0] = '0;
  assign req_chain[0] = '0;
  assign grant_chain[DETECTORS] = grant;

  for (genvar i = 0; i < DETECTORS; i++) begin : g_stage
    msdd_bus_stage #(
      .INDEX (i)
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .smp_valid_west (bus_valid[i]),
      .smp_first_west (bus_first[i]),
      .smp_last_west  (bus_last[i]),
      .smp_data_west  (bus_data[i]),
      .smp_desc_west  (bus_desc[i]),
      .smp_valid_east (bus_valid[i+1]),
      .smp_first_east (bus_first[i+1]),
      .smp_last_east  (bus_last[i+1]),
      .smp_data_east  (bus_data[i+1]),
      .smp_desc_east  (bus_desc[i+1]),
      .free_east      (free_chain[i+1]),
      .free_west      (free_chain[i]),
      .res_valid_west (res_valid_chain[i]),
      .res_first_west (res_first_chain[i]),
      .res_data_west  (res_data_chain[i]),
      .res_valid_east (res_valid_chain[i+1]),
      .res_first_east (res_first_chain[i+1]),
      .res_data_east  (res_data_chain[i+1]),
      .req_west       (req_chain[i]),
      .req_east       (req_chain[i+1]),
      .grant_east     (grant_chain[i+1]),
      .grant_west     (grant_chain[i]),
      .smp_valid      (smp_valid[i]),
      .smp_first      (smp_first[i]),
      .smp_last       (smp_last[i]),
      .smp_data       (smp_data[i]),
      .smp_desc       (smp_desc[i]),
      .smp_free       (smp_free[i]),
      .res_req        (res_req[i]),
      .res_grant      (res_grant[i]),
      .res_valid      (res_valid[i]),
      .res_first      (res_first[i]),
      .res_data       (res_data[i])
    );
  end

  // Detector instances
  logic [DETECTORS-1:0]            det_done;
  logic [DETECTORS*DET_MACROS-1:0] det_fail;

  msdd_detector u_det0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid[0]),
    .smp_first         (smp_first[0]),
    .smp_last          (smp_last[0]),
    .smp_data          (smp_data[0]),
    .smp_desc          (smp_desc[0]),
    .smp_free          (smp_free[0]),
    .res_req           (res_req[0]),
    .res_grant         (res_grant[0]),
    .res_valid         (res_valid[0]),
    .res_first         (res_first[0]),
    .res_data          (res_data[0]),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .bist_start        (bist_run),
    .bist_done         (det_done[0]),
    .bist_fail         (det_fail[0*DET_MACROS +: DET_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*DET_SCAN_CHAINS +: DET_SCAN_CHAINS]),
    .scan_out          (scan_out[0*DET_SCAN_CHAINS +: DET_SCAN_CHAINS])
  );

  msdd_detector u_det1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid[1]),
    .smp_first         (smp_first[1]),
    .smp_last          (smp_last[1]),
    .smp_data          (smp_data[1]),
    .smp_desc          (smp_desc[1]),
    .smp_free          (smp_free[1]),
    .res_req           (res_req[1]),
    .res_grant         (res_grant[1]),
    .res_valid         (res_valid[1]),
    .res_first         (res_first[1]),
    .res_data          (res_data[1]),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .bist_start        (bist_run),
    .bist_done         (det_done[1]),
    .bist_fail         (det_fail[1*DET_MACROS +: DET_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*DET_SCAN_CHAINS +: DET_SCAN_CHAINS]),
    .scan_out          (scan_out[1*DET_SCAN_CHAINS +: DET_SCAN_CHAINS])
  );

  msdd_detector u_det2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid[2]),
    .smp_first         (smp_first[2]),
    .smp_last          (smp_last[2]),
    .smp_data          (smp_data[2]),
    .smp_desc          (smp_desc[2]),
    .smp_free          (smp_free[2]),
    .res_req           (res_req[2]),
    .res_grant         (res_grant[2]),
    .res_valid         (res_valid[2]),
    .res_first         (res_first[2]),
    .res_data          (res_data[2]),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .bist_start        (bist_run),
    .bist_done         (det_done[2]),
    .bist_fail         (det_fail[2*DET_MACROS +: DET_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*DET_SCAN_CHAINS +: DET_SCAN_CHAINS]),
    .scan_out          (scan_out[2*DET_SCAN_CHAINS +: DET_SCAN_CHAINS])
  );

  msdd_detector u_det3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid[3]),
    .smp_first         (smp_first[3]),
    .smp_last          (smp_last[3]),
    .smp_data          (smp_data[3]),
    .smp_desc          (smp_desc[3]),
    .smp_free          (smp_free[3]),
    .res_req           (res_req[3]),
    .res_grant         (res_grant[3]),
    .res_valid         (res_valid[3]),
    .res_first         (res_first[3]),
    .res_data          (res_data[3]),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .bist_start        (bist_run),
    .bist_done         (det_done[3]),
    .bist_fail         (det_fail[3*DET_MACROS +: DET_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*DET_SCAN_CHAINS +: DET_SCAN_CHAINS]),
    .scan_out          (scan_out[3*DET_SCAN_CHAINS +: DET_SCAN_CHAINS])
  );

  // The top's own chains are stitched at layout.
  assign scan_out[SCAN_CHAINS-1:DETECTORS*DET_SCAN_CHAINS] = '0;

  // Collector
  logic collect_busy;

  // Release the collector's reset at the east end
  logic east_rst_n;

  msdd_reset_sync u_east_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (east_rst_n)
  );

  msdd_collect u_collect (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .hold      (hold),
    .req       (req_chain[DETECTORS]),
    .grant     (grant),
    .res_valid (res_valid_chain[DETECTORS]),
    .res_first (res_first_chain[DETECTORS]),
    .res_data  (res_data_chain[DETECTORS]),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data),
    .busy      (collect_busy),
    .sent      (sent)
  );

  // BIST mode change
  logic pin_low;

  // The pin is synchronized inverted, so that a pin already high when reset
  // ends looks like no rise.
  msdd_sync u_bist_pin (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (~bist_start),
    .q     (pin_low)
  );

  msdd_mode u_mode (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_start      (~pin_low),
    .apb_start      (apb_bist_start),
    .ingest_open    (ingest_open),
    .ingest_discard (ingest_discard),
    .dispatch_idle  (dispatch_idle),
    .collect_busy   (collect_busy),
    .queue_count    (queue_count),
    .held           (held),
    .hold           (hold),
    .clear          (clear),
    .bist_run       (bist_run),
    .top_done       (top_done),
    .top_fail       (top_fail),
    .det_done       (det_done),
    .det_fail       (det_fail),
    .session        (session),
    .ended          (session_ended),
    .result         (bist_result),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .discarded      (discarded)
  );

  assign core_idle = !session && !ingest_open && queue_count == 4'd0 && held == 4'd0
                     && dispatch_idle && !collect_busy;

endmodule
