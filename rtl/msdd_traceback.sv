// Survivor memory and traceback

module msdd_traceback
  import msdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 hold,
  input  logic                 write_start,
  input  logic                 survivor_valid,
  input  logic                 survivor_last,
  input  logic [STATES-1:0]    survivor,
  input  logic [2:0]           best_state,
  output logic                 written,
  input  logic                 trace_start,
  output logic                 bit_valid,
  output logic                 bit_value,
  output logic                 traced,
  output logic                 mem_request,
  input  logic                 bist_en,
  input  logic                 bist_req,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic [15:0]          bist_wdata,
  output logic [15:0]          bist_rdata
);

  localparam int READ_LATENCY = 3;

  // Take slot 0 of every step; all slots of a rerun carry the same hypothesis
  logic       writing;
  logic [2:0] slot;
  logic [7:0] write_address;
  logic       write_request;

  assign write_request = writing & survivor_valid & (slot == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      written <= 1'b0;
      slot <= '0;
      write_address <= '0;
    end else if (clear) begin
      writing <= 1'b0;
      written <= 1'b0;
    end else if (write_start) begin
      writing <= 1'b1;
      written <= 1'b0;
      slot <= '0;
      write_address <= '0;
    end else if (writing && survivor_valid) begin
      slot <= slot + 1'b1;
      if (slot == '0) begin
        write_address <= write_address + 1'b1;
        if (survivor_last) begin
          writing <= 1'b0;
          written <= 1'b1;
        end
      end
    end
  end

  // Start the trace from the best state of the last step
  logic [2:0] start_state;

  always_ff @(posedge clk) begin
    if (write_request && survivor_last) begin
      start_state <= best_state;
    end
  end

  // Read addresses 255 down to 0, one per cycle
  logic                    reading;
  logic [7:0]              read_address;
  logic [READ_LATENCY-1:0] read_pending;
  logic                    read_request;

  assign read_request = reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= '0;
      read_pending <= '0;
    end else if (clear) begin
      reading <= 1'b0;
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], read_request};
      if (trace_start) begin
        reading <= 1'b1;
        read_address <= 8'hFF;
      end else if (reading) begin
        read_address <= read_address - 1'b1;
        if (read_address == '0) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Survivor memory
  logic [15:0] read_word;

  assign mem_request = (write_request | read_request) & ~hold;

  msdd_sram_256x16 u_survivor_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (mem_request),
    .write      (write_request),
    .addr       (write_request ? write_address : read_address),
    .wdata      ({8'h00, survivor}),
    .rdata      (read_word),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = read_word;

  // Follow the survivor path on the captured word
  logic [2:0] state;
  logic [7:0] bit_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      traced <= 1'b0;
      bit_count <= '0;
      state <= '0;
    end else if (clear) begin
      bit_valid <= 1'b0;
      traced <= 1'b0;
    end else begin
      bit_valid <= read_pending[READ_LATENCY-1];
      traced <= 1'b0;
      if (trace_start) begin
        state <= start_state;
        bit_count <= '0;
      end else if (read_pending[READ_LATENCY-1]) begin
        bit_value <= state[2];
        state <= {state[1:0], read_word[state]};
        bit_count <= bit_count + 1'b1;
        traced <= bit_count == 8'hFF;
      end
    end
  end

endmodule
