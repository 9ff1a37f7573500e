// SRAM macro guard-cycle checker

module msdd_macro_guard (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import msdd_tb_pkg::*;

  int   id;
  logic last_en = 1'b0;
  logic last_men = 1'b0;
  logic last_bist_men = 1'b0;
  bit   primed = 1'b0;
  bit   counting = 1'b0;
  int   operations = 0;
  int   resets_seen = 0;

  // Register this macro
  initial begin
    id = guard_count;
    guard_count++;
    guard_changes.push_back(0);
    guard_names.push_back($sformatf("%m"));
  end

  // Check each change of the BIST enable against its neighbours
  // Pins are read on the falling edge, where the launch registers are settled
  // in RTL and in zero-delay netlists alike.
  always @(negedge clk) begin
    if (!armed) begin
      primed <= 1'b0;
      counting = 1'b0;
    end else begin
      if (primed && bist_en !== last_en) begin
        guard_changes[id]++;

        // Count the March operations of each session, unless a core reset cut it short
        if (bist_en === 1'b1) begin
          counting = 1'b1;
          operations = 0;
          resets_seen = core_resets;
        end else begin
          if (counting && resets_seen == core_resets && operations != MARCH_OPERATIONS)
            guard_error($sformatf("%s: %0d BIST operations in a session, expected %0d", guard_names[id], operations,
                                  MARCH_OPERATIONS));
          counting = 1'b0;
        end
        if (last_men !== 1'b0 || last_bist_men !== 1'b0 || men !== 1'b0 || bist_men !== 1'b0)
          guard_error($sformatf("%s: A_BIST_EN %b -> %b without quiet cycles, A_MEN %b -> %b, A_BIST_MEN %b -> %b",
                                guard_names[id], last_en, bist_en, last_men, men, last_bist_men, bist_men));
      end
      if (bist_en === 1'b1 && bist_men === 1'b1)
        operations++;
      if (bist_en === 1'b1 && men !== 1'b0)
        guard_error($sformatf("%s: A_MEN = %b while A_BIST_EN = 1", guard_names[id], men));
      if (bist_en === 1'b0 && bist_men !== 1'b0)
        guard_error($sformatf("%s: A_BIST_MEN = %b while A_BIST_EN = 0", guard_names[id], bist_men));

      // A write with the read enable set would read through, which no access of the wrappers asks for
      if (men === 1'b1 && wen === 1'b1 && ren !== 1'b0)
        guard_error($sformatf("%s: A_WEN and A_REN both 1", guard_names[id]));
      if (bist_men === 1'b1 && bist_wen === 1'b1 && bist_ren !== 1'b0)
        guard_error($sformatf("%s: A_BIST_WEN and A_BIST_REN both 1", guard_names[id]));
      primed <= 1'b1;
    end
    last_en <= bist_en;
    last_men <= men;
    last_bist_men <= bist_men;
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist msdd_macro_guard macro_guard (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist msdd_macro_guard macro_guard (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);
