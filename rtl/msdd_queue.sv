// Burst queue

module msdd_queue
  import msdd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         word_write,
  input  logic [7:0]                   word_index,
  input  logic [WORD_W-1:0]            word_data,
  input  logic                         burst_first,
  input  logic [DESC_W-1:0]            burst_desc,
  input  logic                         burst_push,
  output logic                         space_next,

  input  logic                         word_read,
  input  logic [7:0]                   read_index,
  input  logic                         burst_pop,
  output logic [WORD_W-1:0]            read_data,
  output logic [DESC_W-1:0]            read_desc,
  output logic [3:0]                   count,

  input  logic                         clear,

  output logic                         mem_quiet,
  input  logic                         bist_en,
  input  logic                         bist_req,
  input  logic                         bist_write,
  input  logic [7:0]                   bist_addr,
  input  logic [31:0]                  bist_wdata,
  output logic [QUEUE_SLOTS*32-1:0]    bist_rdata
);

  localparam int SLOT_W = $clog2(QUEUE_SLOTS);

  logic [SLOT_W:0]   write_pointer;
  logic [SLOT_W:0]   read_pointer;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] data_slot [3];
  logic [DESC_W-1:0] desc [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] slot_write;
  logic [QUEUE_SLOTS-1:0] slot_read;
  logic [QUEUE_SLOTS-1:0] slot_req;
  logic [WORD_W-1:0] slot_rdata [QUEUE_SLOTS];

  // Keep the slots as a ring in arrival order
  // The count is the pointers' difference, so no adder sits between the
  // west port and in_ready.
  assign write_slot = write_pointer[SLOT_W-1:0];
  assign read_slot = read_pointer[SLOT_W-1:0];
  assign count = 4'(write_pointer - read_pointer);

  assign space_next = clear
                      || (count == 4'(QUEUE_SLOTS) ? burst_pop
                                                   : !(count == 4'(QUEUE_SLOTS - 1) && burst_push && !burst_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (burst_push)
        write_pointer <= write_pointer + 1'b1;
      if (clear)
        read_pointer <= write_pointer;
      else if (burst_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Store descriptors
  always_ff @(posedge clk) begin
    if (burst_first)
      desc[write_slot] <= burst_desc;
  end

  assign read_desc = desc[read_slot];

  // Follow each read to its capture register
  always_ff @(posedge clk) begin
    data_slot[0] <= read_slot;
    data_slot[1] <= data_slot[0];
    data_slot[2] <= data_slot[1];
  end

  assign read_data = slot_rdata[data_slot[2]];

  // Slot memories
  // The ingest writes only the slot at write_slot and the dispatch reads only
  // the one at read_slot, and the two differ whenever both are active. The
  // address follows the registered read side, which keeps the west port off
  // the address select.
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    assign slot_write[s] = word_write && write_slot == SLOT_W'(s);
    assign slot_read[s] = word_read && read_slot == SLOT_W'(s);
    assign slot_req[s] = slot_write[s] || slot_read[s];

    msdd_sram_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (slot_req[s]),
      .write      (slot_write[s]),
      .addr       (slot_read[s] ? read_index : word_index),
      .wdata      (word_data),
      .rdata      (slot_rdata[s]),
      .bist_en    (bist_en),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[s*32 +: 32] = slot_rdata[s];
  end

  assign mem_quiet = !word_write && !word_read;

endmodule
