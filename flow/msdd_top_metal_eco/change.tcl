# Access error change on the spare top

# Each connection names a pin, the net it holds in the spare top and the net it takes. Outputs of spare cells
# hold no net. The gates are those of module m28, and the flag is its first flop.
set metal_eco_connections {
  {spare_m28_nand2_1 A spare_m28_low4 _01141_}
  {spare_m28_nand2_1 B spare_m28_low4 _00859_}
  {spare_m28_nand2_1 Y {} u_regs.offset_08_0c}
  {spare_m28_nor2_0 A spare_m28_low5 u_regs.offset_08_0c}
  {spare_m28_nor2_0 B spare_m28_low5 _01080_}
  {spare_m28_nor2_0 Y {} u_regs.not_config_offset}
  {spare_m28_nor2_1 A spare_m28_low5 _00865_}
  {spare_m28_nor2_1 B spare_m28_low5 u_regs.not_config_offset}
  {spare_m28_nor2_1 Y {} u_regs.config_write}
  {spare_m28_xor2 A spare_m28_low2 net4215}
  {spare_m28_xor2 B spare_m28_low2 _00873_}
  {spare_m28_xor2 X {} u_regs.write_only_match}
  {spare_m28_o21ai A1 spare_m28_low3 u_regs.write_only_match}
  {spare_m28_o21ai A2 spare_m28_low3 u_regs.config_write}
  {spare_m28_o21ai B1 spare_m28_low3 _00878_}
  {spare_m28_o21ai Y {} u_regs.error}
  {remap5350 A net5317 u_regs.error}
  {spare_m28_nand2_0 A spare_m28_low4 _02221_}
  {spare_m28_nand2_0 B spare_m28_low4 _00875_}
  {spare_m28_nand2_0 Y {} u_regs.status_read_n}
  {spare_m28_a21oi A1 spare_m28_low4 u_regs.access_error}
  {spare_m28_a21oi A2 spare_m28_low4 u_regs.status_read_n}
  {spare_m28_a21oi B1 spare_m28_low4 net4347}
  {spare_m28_a21oi Y {} u_regs.access_error_next_n}
  {spare_m28_inv1 A spare_m28_low5 u_regs.access_error_next_n}
  {spare_m28_inv1 Y {} u_regs.access_error_next}
  {spare_m28_flop0 D spare_m28_low0 u_regs.access_error_next}
  {spare_m28_flop0 CLK spare_m28_low0 clknet_leaf_9_pclk}
  {spare_m28_flop0 RESET_B spare_m28_low0 net3718}
  {spare_m28_flop0 SCE spare_m28_low0 net1489}
  {spare_m28_flop0 SCD spare_m28_low0 u_cdc.copy[43]}
  {spare_m28_flop0 Q {} u_regs.access_error}
  {u_apb.apb_prdata[19]$_DFF_PP0_ SCD u_cdc.copy[43] u_regs.access_error}
  {spare_m28_mux2 A0 spare_m28_low2 u_regs.access_error}
  {spare_m28_mux2 A1 spare_m28_low2 _02302_}
  {spare_m28_mux2 S spare_m28_low2 u_regs.status_read_n}
  {spare_m28_mux2 X {} u_apb.prdata6_next}
  {u_apb.apb_prdata[6]$_DFF_PP0_ D _02302_ u_apb.prdata6_next}
}

# The flop that joins the pclk tree and the chain that passes nearest
set metal_eco_flop spare_m28_flop0
set metal_eco_chain_successor {u_apb.apb_prdata[19]$_DFF_PP0_}
