// Round-robin burst dispatch

module msdd_dispatch
  import msdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hold,
  input  logic                 clear,
  input  logic [3:0]           count,
  input  logic [DETECTORS-1:0] smp_free,
  input  logic [DETECTORS-1:0] grant,

  output logic                 word_read,
  output logic [7:0]           read_index,
  output logic                 burst_pop,
  input  logic [WORD_W-1:0]    read_data,
  input  logic [DESC_W-1:0]    read_desc,

  output logic [DETECTORS-1:0] bus_valid,
  output logic [DETECTORS-1:0] bus_first,
  output logic [DETECTORS-1:0] bus_last,
  output logic [WORD_W-1:0]    bus_data,
  output logic [DESC_W-1:0]    bus_desc,

  output logic                 idle,
  output logic [3:0]           held
);

  localparam int TARGET_W = $clog2(DETECTORS);

  logic                active;
  logic [7:0]          address;
  logic [TARGET_W-1:0] target;
  logic [TARGET_W-1:0] current;
  logic                first_out;
  logic [2:0]          pipe_valid;
  logic [2:0]          pipe_first;
  logic [2:0]          pipe_last;
  logic [TARGET_W-1:0] pipe_target [3];
  logic [1:0]          outstanding [DETECTORS];

  assign word_read = active && !hold;
  assign read_index = address;
  assign burst_pop = word_read && address == 8'(SYMBOLS - 1);

  // Read the oldest slot for the instance in turn
  // The turn passes on once the first word has left, so a burst cut short by
  // a BIST start still counts as dispatched.
  assign first_out = pipe_valid[2] && pipe_first[2] && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      address <= 8'd0;
      target <= '0;
      current <= '0;
    end else begin
      if (hold) begin
        active <= 1'b0;
      end else if (!active) begin
        if (count != 4'd0 && smp_free[target]) begin
          active <= 1'b1;
          address <= 8'd0;
          current <= target;
        end
      end else begin
        address <= address + 8'd1;
        if (burst_pop)
          active <= 1'b0;
      end
      if (first_out)
        target <= target + 1'b1;
    end
  end

  // Follow the reads through the memory latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      pipe_first <= 3'd0;
      pipe_last <= 3'd0;
      for (int stage = 0; stage < 3; stage++)
        pipe_target[stage] <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], word_read} & {3{!hold}};
      pipe_first <= {pipe_first[1:0], address == 8'd0};
      pipe_last <= {pipe_last[1:0], address == 8'(SYMBOLS - 1)};
      pipe_target[0] <= current;
      pipe_target[1] <= pipe_target[0];
      pipe_target[2] <= pipe_target[1];
    end
  end

  // Drive the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_first <= '0;
      bus_last <= '0;
    end else begin
      for (int i = 0; i < DETECTORS; i++) begin
        bus_valid[i] <= pipe_valid[2] && !hold && pipe_target[2] == TARGET_W'(i);
        bus_first[i] <= pipe_valid[2] && !hold && pipe_target[2] == TARGET_W'(i) && pipe_first[2];
        bus_last[i] <= pipe_valid[2] && !hold && pipe_target[2] == TARGET_W'(i) && pipe_last[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= read_data;
    bus_desc <= read_desc;
  end

  assign idle = !active && pipe_valid == 3'd0 && bus_valid == '0;

  // Count bursts held by each instance until their results are granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DETECTORS; i++)
        outstanding[i] <= 2'd0;
    end else begin
      for (int i = 0; i < DETECTORS; i++) begin
        if (clear)
          outstanding[i] <= 2'd0;
        else if (burst_pop && current == TARGET_W'(i) && !grant[i])
          outstanding[i] <= outstanding[i] + 2'd1;
        else if (grant[i] && !(burst_pop && current == TARGET_W'(i)))
          outstanding[i] <= outstanding[i] - 2'd1;
      end
    end
  end

  always_comb begin
    held = 4'd0;
    for (int i = 0; i < DETECTORS; i++)
      held = held + 4'(outstanding[i]);
  end

endmodule
