// Kit cell stubs for the proofs that read the whole RTL

// The engine clock gate, instantiated by msdd_clock_gate inside the engines; its output is left free
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
