// BIST mode change

module msdd_mode
  import msdd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              pin_start,
  input  logic                              apb_start,

  input  logic                              ingest_open,
  input  logic                              ingest_discard,
  input  logic                              dispatch_idle,
  input  logic                              collect_busy,
  input  logic [3:0]                        queue_count,
  input  logic [3:0]                        held,
  output logic                              hold,
  output logic                              clear,
  output logic                              bist_run,

  input  logic                              top_done,
  input  logic [TOP_MACROS-1:0]             top_fail,
  input  logic [DETECTORS-1:0]              det_done,
  input  logic [DETECTORS*DET_MACROS-1:0]   det_fail,

  output logic                              session,
  output logic                              ended,
  output logic [ALL_MACROS-1:0]             result,
  output logic                              bist_done,
  output logic                              bist_fail,
  output logic [15:0]                       discarded
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    RELEASE
  } state_t;

  // Cycles of quiet before the instances start: the four bus stages and the
  // instance's own input register must empty.
  localparam int DRAIN_CYCLES = 6;

  state_t     state;
  logic       pin_seen;
  logic       pin_rise;
  logic       pin_session;
  logic [2:0] drain_count;
  logic       quiet;
  logic [4:0] lost;

  assign pin_rise = pin_start && !pin_seen;
  assign quiet = !ingest_open && dispatch_idle && !collect_busy;
  assign session = state != IDLE;

  // Pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_seen <= 1'b1;
    else
      pin_seen <= pin_start;
  end

  // Step through a session
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold <= 1'b0;
      clear <= 1'b0;
      bist_run <= 1'b0;
      pin_session <= 1'b0;
      drain_count <= 3'd0;
      ended <= 1'b0;
      result <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      clear <= 1'b0;
      case (state)
        IDLE: begin
          if (pin_rise || apb_start) begin
            state <= DRAIN;
            hold <= 1'b1;
            pin_session <= pin_rise;
            drain_count <= 3'd0;
            ended <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end else if (pin_session && !pin_start) begin
            bist_done <= 1'b0;
          end
        end
        DRAIN: begin
          drain_count <= quiet ? drain_count + 3'd1 : 3'd0;
          if (quiet && drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= RUN;
            clear <= 1'b1;
            bist_run <= 1'b1;
          end
        end
        RUN: begin
          if (top_done && &det_done) begin
            state <= RELEASE;
            bist_run <= 1'b0;
            result <= {det_fail, top_fail};
            bist_fail <= |{det_fail, top_fail};
          end
        end
        default: begin
          // The top sequencer's done falls a cycle after bist_run, so bist_done
          // rises at least two cycles after bist_fail has settled.
          if (!top_done && !(|det_done)) begin
            state <= IDLE;
            hold <= 1'b0;
            ended <= 1'b1;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count bursts lost to the session
  // The queue and the instances hold still while the session drains, so the
  // sum registered a cycle before clear is the one that clear discards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 5'd0;
      discarded <= 16'd0;
    end else begin
      lost <= 5'(queue_count) + 5'(held);
      discarded <= discarded + 16'(ingest_discard) + (clear ? 16'(lost) : 16'd0);
    end
  end

endmodule
