rtl/msdd_sine_table.sv
rtl/msdd_sram_256x32.sv
rtl/msdd_sram_256x16.sv
rtl/msdd_clock_gate.sv
rtl/msdd_reset_sync.sv
rtl/msdd_bist.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
rtl/msdd_engine.sv
rtl/msdd_nco.sv
rtl/msdd_best.sv
rtl/msdd_traceback.sv
rtl/msdd_result.sv
rtl/msdd_buffer.sv
rtl/msdd_detector.sv
tests/unit/detector/tb_msdd_detector.sv
