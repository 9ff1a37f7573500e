// Checker flip-flops on the formal step

// The checker's flops are clocked by its step input, and each becomes a plain $ff that loads in every step.
(* techmap_celltype = "$dff" *)
module formal_step_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(D), .Q(Q));
endmodule
