// Ping-pong sample buffer

module msdd_buffer
  import msdd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          hold,
  input  logic                          load_valid,
  input  logic                          load_first,
  input  logic                          load_last,
  input  logic [WORD_W-1:0]             load_data,
  input  logic [DESC_W-1:0]             load_desc,
  output logic                          load_free,
  output logic                          burst_ready,
  output logic [DESC_W-1:0]             burst_desc,
  input  logic                          burst_release,
  input  logic                          read_request,
  input  logic [7:0]                    read_address,
  input  logic                          sample_load,
  output logic signed [SAMPLE_W-1:0]    sample_re,
  output logic signed [SAMPLE_W-1:0]    sample_im,
  output logic                          mem_request,
  input  logic                          bist_en,
  input  logic                          bist_req,
  input  logic                          bist_write,
  input  logic [7:0]                    bist_addr,
  input  logic [WORD_W-1:0]             bist_wdata,
  output logic [2*WORD_W-1:0]           bist_rdata
);

  // Buffer states; bursts are searched in the order they were loaded
  logic [1:0]        full;
  logic              loading;
  logic              load_select;
  logic              search_select;
  logic [7:0]        load_address;
  logic              load_start;
  logic [DESC_W-1:0] desc [2];

  assign load_start = load_valid & load_first & ~loading & ~full[load_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      loading <= 1'b0;
      load_select <= 1'b0;
      search_select <= 1'b0;
      load_address <= '0;
    end else if (clear) begin
      full <= '0;
      loading <= 1'b0;
      load_select <= 1'b0;
      search_select <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_address <= 8'd1;
      end else if (loading && load_valid) begin
        load_address <= load_address + 1'b1;
      end
      if (loading && load_valid && load_last) begin
        loading <= 1'b0;
        full[load_select] <= 1'b1;
        load_select <= ~load_select;
      end
      if (burst_release) begin
        full[search_select] <= 1'b0;
        search_select <= ~search_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      desc[load_select] <= load_desc;
    end
  end

  // Free for a whole burst; a first word in this cycle already takes the buffer
  assign load_free = ~loading & ~full[load_select] & ~(load_valid & load_first);
  assign burst_ready = full[search_select];
  assign burst_desc = desc[search_select];

  // Two memories, one loading while the other is read
  logic              write_request;
  logic [1:0]        bank_write;
  logic [1:0]        request;
  logic [WORD_W-1:0] read_word [2];

  assign write_request = (load_start | loading) & load_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_request & (load_select == bank);
    assign request[bank] = (bank_write[bank] | read_request & (search_select == bank)) & ~hold;

    msdd_sram_256x32 u_sample_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (request[bank]),
      .write      (bank_write[bank]),
      .addr       (bank_write[bank] ? (load_start ? 8'd0 : load_address) : read_address),
      .wdata      (load_data),
      .rdata      (read_word[bank]),
      .bist_en    (bist_en),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[bank*WORD_W +: WORD_W] = read_word[bank];
  end

  assign mem_request = |request;

  // Hold the sample of the current step for all slots
  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_re <= $signed(read_word[search_select][WORD_W-1 -: SAMPLE_W]);
      sample_im <= $signed(read_word[search_select][SAMPLE_W-1:0]);
    end
  end

endmodule
