// Detector stand-in for the top's unit benches

module msdd_detector
  import msdd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       smp_valid,
  input  logic                       smp_first,
  input  logic                       smp_last,
  input  logic [WORD_W-1:0]          smp_data,
  input  logic [DESC_W-1:0]          smp_desc,
  output logic                       smp_free,
  output logic                       res_req,
  input  logic                       res_grant,
  output logic                       res_valid,
  output logic                       res_first,
  output logic [WORD_W-1:0]          res_data,
  input  logic [31:0]                cfg_doppler_base,
  input  logic [31:0]                cfg_doppler_delta,
  input  logic [7:0]                 cfg_forget,
  input  logic                       bist_start,
  output logic                       bist_done,
  output logic [DET_MACROS-1:0]      bist_fail,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [DET_SCAN_CHAINS-1:0] scan_in,
  output logic [DET_SCAN_CHAINS-1:0] scan_out
);

  // Processing time of one burst; short, so that both buffers fill in a bench
  localparam int PROCESS_CYCLES = 3000;

  // Set by a bench to plant a fault on the survivor memory's capture path
  logic fault = 1'b0;

  logic              rst_sync_n;
  logic              valid_q;
  logic              first_q;
  logic              last_q;
  logic [WORD_W-1:0] data_q;
  logic [DESC_W-1:0] desc_q;
  logic              grant_q;
  logic              bist_q;
  logic              bist_seen;

  msdd_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      data_q <= '0;
      desc_q <= '0;
      grant_q <= 1'b0;
      bist_q <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      first_q <= smp_first;
      last_q <= smp_last;
      data_q <= smp_data;
      desc_q <= smp_desc;
      grant_q <= res_grant;
      bist_q <= bist_start;
      bist_seen <= bist_q;
    end
  end

  // Ping-pong buffers, loaded and processed in turn
  logic [WORD_W-1:0] buffer [2][SYMBOLS];
  logic [DESC_W-1:0] buffer_desc [2];
  logic [31:0]       buffer_base [2];
  logic [1:0]        full;
  logic              loading;
  logic              load_buffer;
  logic [8:0]        load_count;
  logic              process_buffer;
  logic              processing;
  int                process_count;
  logic              result_ready;
  logic [WORD_W-1:0] result [RESULT_WORDS];
  logic              sending;
  int                send_count;
  logic              aborting;

  assign aborting = bist_q && !bist_seen;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      full <= 2'b00;
      loading <= 1'b0;
      load_buffer <= 1'b0;
      load_count <= '0;
      process_buffer <= 1'b0;
      processing <= 1'b0;
      process_count <= 0;
      result_ready <= 1'b0;
      res_req <= 1'b0;
      sending <= 1'b0;
      send_count <= 0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
      smp_free <= 1'b1;
    end else if (aborting || bist_q) begin
      full <= 2'b00;
      loading <= 1'b0;
      load_buffer <= 1'b0;
      process_buffer <= 1'b0;
      processing <= 1'b0;
      result_ready <= 1'b0;
      res_req <= 1'b0;
      smp_free <= 1'b0;
      if (sending || res_valid)
        $error("detector stub: BIST started during SEND");
      if (valid_q)
        $error("detector stub: BIST started with words on the sample bus");
    end else begin
      // Load
      if (valid_q && first_q) begin
        if (loading || full[load_buffer])
          $error("detector stub: burst sent while not free");
        buffer[load_buffer][0] <= data_q;
        buffer_desc[load_buffer] <= desc_q;
        loading <= 1'b1;
        load_count <= 9'd1;
      end else if (valid_q && loading) begin
        buffer[load_buffer][load_count[7:0]] <= data_q;
        load_count <= load_count + 9'd1;
        if (last_q) begin
          if (load_count != 9'd255)
            $error("detector stub: burst of %0d words", load_count + 1);
          loading <= 1'b0;
          full[load_buffer] <= 1'b1;
          load_buffer <= ~load_buffer;
        end
      end

      // Process, copying the configuration at the start
      if (!processing && full[process_buffer] && !(loading && load_buffer == process_buffer)) begin
        processing <= 1'b1;
        process_count <= PROCESS_CYCLES;
        buffer_base[process_buffer] <= cfg_doppler_base;
      end else if (processing && process_count > 0) begin
        process_count <= process_count - 1;
      end else if (processing && !result_ready) begin
        processing <= 1'b0;
        result_ready <= 1'b1;
        res_req <= 1'b1;
        result[0] <= {buffer_desc[process_buffer], buffer_base[process_buffer][4:0],
                      buffer[process_buffer][1][10:0]};
        for (int w = 1; w < RESULT_WORDS; w++)
          result[w] <= buffer[process_buffer][(w - 1) * 32];
        full[process_buffer] <= 1'b0;
        process_buffer <= ~process_buffer;
      end

      // Send when granted
      if (grant_q) begin
        if (!res_req)
          $error("detector stub: grant without request");
        res_req <= 1'b0;
        sending <= 1'b1;
        send_count <= 0;
      end
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
      if (sending) begin
        res_valid <= 1'b1;
        res_first <= send_count == 0;
        res_data <= result[send_count];
        send_count <= send_count + 1;
        if (send_count == RESULT_WORDS - 1) begin
          sending <= 1'b0;
          result_ready <= 1'b0;
        end
      end

      smp_free <= !(valid_q && first_q) && !loading && !full[load_buffer];
    end
  end

  // Memory BIST on three macros
  logic              bist_en;
  logic              bist_req;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic [31:0]       bist_wdata;
  logic [3*32-1:0]   bist_rdata;
  logic [3*32-1:0]   seen_rdata;

  msdd_bist #(
    .MACROS (DET_MACROS),
    .NARROW (3'b100)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .start      (bist_q),
    .mem_quiet  (1'b1),
    .busy       (),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (seen_rdata),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    msdd_sram_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .req        (1'b0),
      .write      (1'b0),
      .addr       (8'd0),
      .wdata      (32'd0),
      .rdata      (bist_rdata[m*32 +: 32]),
      .bist_en    (bist_en),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  msdd_sram_256x16 u_survivor (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .req        (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .wdata      (16'd0),
    .rdata      (bist_rdata[64 +: 16]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[15:0])
  );

  assign bist_rdata[95:80] = '0;

  always_comb begin
    seen_rdata = bist_rdata;
    seen_rdata[64] = bist_rdata[64] ^ fault;
  end

  assign scan_out = '0;

endmodule
