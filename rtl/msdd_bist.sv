// March C- memory BIST

module msdd_bist #(
  parameter int MACROS = 3,
  parameter logic [MACROS-1:0] NARROW = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 mem_quiet,
  output logic                 busy,
  output logic                 bist_en,
  output logic                 bist_req,
  output logic                 bist_write,
  output logic [7:0]           bist_addr,
  output logic [31:0]          bist_wdata,
  input  logic [MACROS*32-1:0] rdata,
  output logic                 done,
  output logic [MACROS-1:0]    fail
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    ENABLE,
    RUN,
    FINISH,
    DONE
  } state_t;

  // Hold done back until the last read has been compared and fail has been
  // steady for two cycles, so that a synchronizing reader never pairs them wrongly.
  localparam int FINISH_CYCLES = 6;

  state_t      state;
  logic        start_seen;
  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [2:0]  finish_count;
  logic        last_op;
  logic        op_write;
  logic        op_polarity;
  logic [3:0]  check_read;
  logic [3:0]  check_polarity;
  logic [3:0]  check_background;
  logic [31:0] expected;

  // Start edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_seen <= 1'b1;
    else
      start_seen <= start;
  end

  // Walk the March elements
  // Elements 0 and 5 hold one operation per address, elements 1 to 4 two (read, then write).
  assign last_op = (element == 3'd0 || element == 3'd5) ? 1'b1 : second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      finish_count <= 3'd0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !start_seen)
            state <= QUIET;
        end
        QUIET: begin
          if (mem_quiet)
            state <= ENABLE;
        end
        ENABLE: begin
          state <= RUN;
        end
        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= address + 8'd1;
            if (address == 8'd255) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                background <= ~background;
                if (background)
                  state <= FINISH;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        FINISH: begin
          finish_count <= finish_count + 3'd1;
          if (finish_count == 3'(FINISH_CYCLES - 1)) begin
            finish_count <= 3'd0;
            state <= DONE;
            done <= 1'b1;
          end
        end
        default: begin
          if (!start) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE && state != DONE;

  // Decode the operation
  // Reads expect 0 in elements 1, 3 and 5 and 1 in elements 2 and 4; writes store the opposite.
  assign op_write = element == 3'd0 || second_op;
  assign op_polarity = op_write ? element[0] : ~element[0];

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_wdata <= 32'd0;
    end else begin
      bist_en <= state == ENABLE || state == RUN || (state == FINISH && finish_count == 3'd0);
      bist_req <= state == RUN;
      bist_write <= op_write;
      bist_addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
      bist_wdata <= {16{1'b0, background}} ^ {32{op_polarity}};
    end
  end

  // Delay the expected value to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 4'd0;
      check_polarity <= 4'd0;
      check_background <= 4'd0;
    end else begin
      check_read <= {check_read[2:0], state == RUN && !op_write};
      check_polarity <= {check_polarity[2:0], op_polarity};
      check_background <= {check_background[2:0], background};
    end
  end

  assign expected = {16{1'b0, check_background[3]}} ^ {32{check_polarity[3]}};

  // Compare each macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start && !start_seen) begin
      fail <= '0;
    end else if (check_read[3]) begin
      for (int m = 0; m < MACROS; m++) begin
        if (NARROW[m])
          fail[m] <= fail[m] | (rdata[m*32 +: 16] != expected[15:0]);
        else
          fail[m] <= fail[m] | (rdata[m*32 +: 32] != expected);
      end
    end
  end

endmodule
