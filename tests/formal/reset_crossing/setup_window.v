// Flip-flops with a free capture next to an asynchronous change

// The design's flip-flops are mapped onto these after prep, with the formal step as the global clock. A flop
// loads at the step where its clock rises, from the D value of the step before. A D bit that changed in that step
// may be taken old or new, each bit on its own, because the change fell inside the setup window. An asynchronous
// load acts at once. Released in the step before the edge, the flop may stay at its load value or take D, and
// released in the step of the edge it stays, as the release then follows the edge.

(* techmap_celltype = "$dff" *)
module setup_window_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire clock_past, clock_edge;
  wire [WIDTH-1:0] d_past, d_past2, q_past, changed, choice, sample;

  \$ff #(.WIDTH(1)) clock_reg (.D(CLK), .Q(clock_past));
  \$ff #(.WIDTH(WIDTH)) d_reg (.D(D), .Q(d_past));
  \$ff #(.WIDTH(WIDTH)) d_reg2 (.D(d_past), .Q(d_past2));
  \$ff #(.WIDTH(WIDTH)) q_reg (.D(Q), .Q(q_past));
  \$anyseq #(.WIDTH(WIDTH)) choice_cell (.Y(choice));

  assign clock_edge = CLK_POLARITY ? CLK && !clock_past : !CLK && clock_past;
  assign changed = d_past ^ d_past2;
  assign sample = (d_past & ~changed) | (choice & changed);
  assign Q = clock_edge ? sample : q_past;
endmodule

(* techmap_celltype = "$adff" *)
module setup_window_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter [WIDTH-1:0] ARST_VALUE = 0;
  input CLK, ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$aldff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ALOAD_POLARITY(ARST_POLARITY)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .ALOAD(ARST), .AD(ARST_VALUE), .D(D), .Q(Q));
endmodule

(* techmap_celltype = "$aldff" *)
module setup_window_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK, ALOAD;
  input [WIDTH-1:0] AD, D;
  output [WIDTH-1:0] Q;

  wire clock_past, clock_edge, load, load_past, load_past2;
  wire [WIDTH-1:0] d_past, d_past2, q_past, changed, choice, release_choice, sample, taken;

  \$ff #(.WIDTH(1)) clock_reg (.D(CLK), .Q(clock_past));
  \$ff #(.WIDTH(1)) load_reg (.D(load), .Q(load_past));
  \$ff #(.WIDTH(1)) load_reg2 (.D(load_past), .Q(load_past2));
  \$ff #(.WIDTH(WIDTH)) d_reg (.D(D), .Q(d_past));
  \$ff #(.WIDTH(WIDTH)) d_reg2 (.D(d_past), .Q(d_past2));
  \$ff #(.WIDTH(WIDTH)) q_reg (.D(Q), .Q(q_past));
  \$anyseq #(.WIDTH(WIDTH)) choice_cell (.Y(choice));
  \$anyseq #(.WIDTH(WIDTH)) release_cell (.Y(release_choice));

  assign clock_edge = CLK_POLARITY ? CLK && !clock_past : !CLK && clock_past;
  assign load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  assign changed = d_past ^ d_past2;
  assign sample = (d_past & ~changed) | (choice & changed);
  assign taken = load_past2 ? (q_past & release_choice) | (sample & ~release_choice) : sample;
  assign Q = load ? AD : clock_edge && !load_past ? taken : q_past;
endmodule
