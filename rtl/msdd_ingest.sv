// West sample receiver

module msdd_ingest
  import msdd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [WORD_W-1:0] in_data,
  input  logic [DESC_W-1:0] in_desc,
  output logic              in_ready,

  input  logic              cfg_valid,
  input  logic              hold,
  input  logic              space_next,

  output logic              word_write,
  output logic [7:0]        word_index,
  output logic [WORD_W-1:0] word_data,
  output logic              burst_first,
  output logic [DESC_W-1:0] burst_desc,
  output logic              burst_push,

  output logic              open,
  output logic              discard,
  output logic [15:0]       dropped,
  output logic [15:0]       accepted
);

  logic       transfer;
  logic [7:0] index;
  logic       open_next;
  logic       last_word;
  logic [1:0] drop_count;
  logic       push_seen;
  logic [1:0] drops_seen;
  logic [16:0] dropped_sum;

  assign transfer = in_valid && in_ready;
  assign last_word = index == 8'(SYMBOLS - 1);

  // Apply the framing rules to the transferred word
  always_comb begin
    open_next = open;
    burst_push = 1'b0;
    drop_count = 2'd0;
    if (transfer) begin
      if (in_first) begin
        open_next = !in_last;
        drop_count = 2'(open) + 2'(in_last);
      end else if (open) begin
        if (last_word && in_last) begin
          open_next = 1'b0;
          burst_push = 1'b1;
        end else if (last_word || in_last) begin
          open_next = 1'b0;
          drop_count = 2'd1;
        end
      end
    end
  end

  // Write the word into the open slot
  assign word_write = transfer && (in_first || open);
  assign word_index = in_first ? 8'd0 : index;
  assign word_data = in_data;

  // Register the descriptor write, which fans out to every slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      burst_first <= 1'b0;
    else
      burst_first <= transfer && in_first;
  end

  always_ff @(posedge clk) begin
    burst_desc <= in_desc;
  end

  // Track the open burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      index <= 8'd0;
      discard <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      open <= open_next && !hold;
      discard <= open_next && hold;
      if (word_write)
        index <= word_index + 8'd1;
      in_ready <= cfg_valid && !hold && (open_next || space_next);
    end
  end

  // Count bursts
  // The events are registered first to keep the counters' carry chains off
  // the input port paths. The drop count saturates, because a faulty sender
  // can wrap it between two reads.
  assign dropped_sum = {1'b0, dropped} + 17'(drops_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_seen <= 1'b0;
      drops_seen <= 2'd0;
      dropped <= 16'd0;
      accepted <= 16'd0;
    end else begin
      push_seen <= burst_push;
      drops_seen <= drop_count;
      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      if (push_seen)
        accepted <= accepted + 16'd1;
    end
  end

endmodule
