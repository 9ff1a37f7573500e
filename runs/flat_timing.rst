Flat timing of both levels
==========================

``make check-flat-timing`` at commit ``39b350e``, on the sign-off outputs of the
detector's whole run at ``515509f`` and the top's at ``39b350e``, one corner
a session, with the sign-off command's standard-cell Liberty. Every mode
meets setup and hold at both corners. The block below is the check's own
summary, ``build/checks/flat_timing/summary.rpt``, as the script wrote it.

Against the levels' own sign-off: the top's worst setup, +0.244 ns at the top,
is +0.244 ns flat. Hold on ``scan_out[52]``, +0.111 ns in the top's sign-off,
is +0.035 ns flat, the worst hold there; the top's sign-off reads the
instances through their timing views, and the flat top reads their netlists
and wires.
Paths through an instance's pins have at least +0.812 ns setup and +0.090 ns
hold.

With the kit's own Liberty (revision 0.1.4, ``CHECK_STD_LIB_DIR`` set to its
folder), which the layout flow reads, the same check gives +0.086 ns setup and
misses hold by 0.029 ns on ``scan_out[52]`` at the fast corner in every mode
(see ``doc/constraints.rst``). On the earlier layouts of ``a8f57b0``, with the
top's setup margin at 0.05 ns, flat timing gave +0.021 ns setup and +0.047 ns
hold, and with 0.1.4 it missed setup by 0.091 ns on ``in_data[19]``.

::

   Flat timing of msdd_top with four msdd_detector instances
   Source: routed layouts and per-corner extraction from the sign-off outputs in build/signoff
   Clocks: propagated
   
   mode   corner     setup  setup tns      hold   hold tns
   func   slow      0.244      0.000     0.244      0.000
   func   fast      2.098      0.000     0.035      0.000
   bist   slow      0.244      0.000     0.244      0.000
   bist   fast      2.098      0.000     0.035      0.000
   shift  slow      1.402      0.000     0.244      0.000
   shift  fast      2.808      0.000     0.035      0.000
   
   Port budgets counted from the register nearest the mean clock arrival of the top's own registers
     func slow, clk reference u_queue.g_slot[4].u_sram.rdata[30]$_DFF_P_/CLK, mean of 2030 top registers 2.025
     func slow, pclk reference u_cdc.copy[38]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.492
     func fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     func fast, pclk reference u_regs.forget[5]$_DFFE_PP1P_/CLK, mean of 280 top registers 0.231
     bist slow, clk reference u_queue.g_slot[4].u_sram.rdata[30]$_DFF_P_/CLK, mean of 2030 top registers 2.025
     bist slow, pclk reference u_cdc.copy[38]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.492
     bist fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     bist fast, pclk reference u_regs.forget[5]$_DFFE_PP1P_/CLK, mean of 280 top registers 0.231
     shift slow, clk reference u_queue.g_slot[4].u_sram.rdata[30]$_DFF_P_/CLK, mean of 2030 top registers 2.025
     shift slow, pclk reference u_cdc.copy[38]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.492
     shift fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     shift fast, pclk reference u_regs.forget[5]$_DFFE_PP1P_/CLK, mean of 280 top registers 0.231
   
   Worst path of each group
   
   func mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.820
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.039
   in_data[21] (input)                  u_queue.g_slot[6].u_sram.din_pin[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.244
   apb_paddr[0] (input)                 u_regs.doppler_delta[24]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.252
   
   
   func mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.642
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.449
   
   
   func mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.820
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.039
   u_mode.bist_run$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) u_det3/bist_request$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    0.812
   
   
   func mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[10] (output)                   0.477
   
   
   func mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    4.011
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.808
   in_data[17] (input)                  u_queue.g_slot[7].u_sram.din_pin[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    2.098
   apb_paddr[0] (input)                 u_regs.doppler_delta[24]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.746
   
   
   func mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.227
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.035
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.153
   
   
   func mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.067
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       4.149
   u_det3/bist_done$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) u_mode.result[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    4.201
   
   
   func mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.090
   
   
   bist mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.820
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.039
   in_data[21] (input)                  u_queue.g_slot[6].u_sram.din_pin[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.244
   apb_paddr[0] (input)                 u_regs.doppler_delta[24]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.252
   
   
   bist mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.642
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.449
   
   
   bist mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.820
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.039
   u_mode.bist_run$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) u_det3/bist_request$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    0.812
   
   
   bist mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[10] (output)                   0.477
   
   
   bist mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    4.011
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.808
   in_data[17] (input)                  u_queue.g_slot[7].u_sram.din_pin[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    2.098
   apb_paddr[0] (input)                 u_regs.doppler_delta[24]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.746
   
   
   bist mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.227
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.035
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.153
   
   
   bist mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.067
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       4.149
   u_det3/bist_done$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) u_mode.result[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    4.201
   
   
   bist mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.090
   
   
   shift mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_bist.finish_count[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    8.513
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.402
   scan_in[54] (input)                  g_stage[1].u_stage.smp_data_east[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   21.324
   u_cdc.cfg_req$_DFFE_PP0P_/Q (msdd_top) scan_out[55] (output)                  22.796
   
   
   shift mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.449
   
   
   shift mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_bist.finish_count[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    8.513
   scan_in[26] (input)                  u_det2/g_engine[0].u_engine.reference_re_4[11]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   21.899
   
   
   shift mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[10] (output)                   0.477
   
   
   shift mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_dispatch.bus_first[1]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)   13.026
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.808
   scan_in[54] (input)                  g_stage[1].u_stage.smp_data_east[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   22.851
   u_cdc.cfg_req$_DFFE_PP0P_/Q (msdd_top) scan_out[55] (output)                  23.415
   
   
   shift mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.035
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.153
   
   
   shift mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_bist.finish_count[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)   13.166
   scan_in[27] (input)                  u_det2/g_engine[0].u_engine.reference_im_4[2]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   23.061
   
   
   shift mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.090
   
