Flat timing of both levels
==========================

``make check-flat-timing`` at commit ``a7d9173``, on the sign-off outputs of the
detector's whole run at ``515509f`` and the top's at ``c9f8f3f`` (the same
layouts), one corner a session, with the sign-off command's standard-cell
Liberty. Every mode meets setup and hold at both corners. The block below is
the check's own summary, ``build/checks/flat_timing/summary.rpt``, as the
script wrote it.

Against the levels' own sign-off: the top's worst setup path,
``in_data[19]`` into the queue's write register, has +0.021 ns flat and
+0.020 ns at the top; the top's worst hold, +0.061 ns at the top, is
+0.047 ns flat on ``scan_out[52]``, 14 ps less, where the top's sign-off reads
the instances through their timing views. Paths through an instance's pins
have at least +0.838 ns setup and +0.111 ns hold.

With the kit's own Liberty (revision 0.1.4, ``CHECK_STD_LIB_DIR`` set to its
folder), which the layout flow reads, the check at ``89d1665`` gave -0.091 ns
setup on ``in_data[19]`` and -0.017 ns hold on ``scan_out[52]``, on the
outputs of the whole runs at ``a8f57b0``, whose layouts are the same (see
``doc/constraints.rst``).

::

   Flat timing of msdd_top with four msdd_detector instances
   Source: routed layouts and per-corner extraction from the sign-off outputs in build/signoff
   Clocks: propagated
   
   mode   corner     setup  setup tns      hold   hold tns
   func   slow      0.021      0.000     0.244      0.000
   func   fast      2.049      0.000     0.047      0.000
   bist   slow      0.021      0.000     0.244      0.000
   bist   fast      2.049      0.000     0.047      0.000
   shift  slow      1.404      0.000     0.244      0.000
   shift  fast      2.817      0.000     0.047      0.000
   
   Port budgets counted from the register nearest the mean clock arrival of the top's own registers
     func slow, clk reference u_queue.g_slot[5].u_sram.rdata[31]$_DFF_P_/CLK, mean of 2030 top registers 2.022
     func slow, pclk reference u_cdc.committed_delta[0]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.509
     func fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     func fast, pclk reference u_cdc.copy[88]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.247
     bist slow, clk reference u_queue.g_slot[5].u_sram.rdata[31]$_DFF_P_/CLK, mean of 2030 top registers 2.022
     bist slow, pclk reference u_cdc.committed_delta[0]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.509
     bist fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     bist fast, pclk reference u_cdc.copy[88]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.247
     shift slow, clk reference u_queue.g_slot[5].u_sram.rdata[31]$_DFF_P_/CLK, mean of 2030 top registers 2.022
     shift slow, pclk reference u_cdc.committed_delta[0]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.509
     shift fast, clk reference g_stage[3].u_stage.smp_data_east[10]$_DFF_P_/CLK, mean of 2030 top registers 0.914
     shift fast, pclk reference u_cdc.copy[88]$_DFFE_PP0P_/CLK, mean of 280 top registers 0.247
   
   Worst path of each group
   
   func mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    0.931
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.169
   in_data[19] (input)                  u_queue.g_slot[6].u_sram.din_pin[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.021
   apb_paddr[2] (input)                 u_apb.apb_prdata[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.680
   
   
   func mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.624
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.455
   
   
   func mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.950
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.169
   u_cdc.cfg_doppler_base[19]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) u_det3/doppler_base[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    0.838
   
   
   func mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det2/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[34] (output)                   0.447
   
   
   func mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    4.004
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.817
   in_data[20] (input)                  u_queue.g_slot[6].u_sram.din_pin[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    2.049
   apb_paddr[2] (input)                 u_apb.apb_prdata[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.898
   
   
   func mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.220
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.047
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.152
   
   
   func mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.108
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       4.190
   u_det3/bist_done$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) u_mode.result[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    4.189
   
   
   func mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.111
   
   
   bist mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    0.931
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.169
   in_data[19] (input)                  u_queue.g_slot[6].u_sram.din_pin[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.021
   apb_paddr[2] (input)                 u_apb.apb_prdata[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.680
   
   
   bist mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.624
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.455
   
   
   bist mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.950
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       1.169
   u_cdc.cfg_doppler_base[19]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) u_det3/doppler_base[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    0.838
   
   
   bist mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det2/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[34] (output)                   0.447
   
   
   bist mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_east_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_collect.sent[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    4.004
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.817
   in_data[20] (input)                  u_queue.g_slot[6].u_sram.din_pin[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    2.049
   apb_paddr[2] (input)                 u_apb.apb_prdata[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.898
   
   
   bist mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   g_stage[3].u_stage.u_reset.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) g_stage[3].u_stage.grant_west[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    0.220
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.047
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.152
   
   
   bist mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_reset_sync.released$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.108
   rst_n (input)                        u_det3/_21914_/A1 (sg13g2_mux2_1)       4.190
   u_det3/bist_done$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) u_mode.result[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    4.189
   
   
   bist mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.111
   
   
   shift mode, slow corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_dispatch.bus_first[1]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    8.426
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.404
   scan_in[54] (input)                  g_stage[1].u_stage.smp_data_east[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   21.093
   u_cdc.cfg_req$_DFFE_PP0P_/Q (msdd_top) scan_out[55] (output)                  22.811
   
   
   shift mode, slow corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det1/u_buffer.g_bank[0].u_sample_memory.bist_din_pin[17]$_DFF_P_/Q (RM_IHPSG13_1P_256x32_c2_bm_bist) u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro/A_BIST_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.244
   scan_in[55] (input)                  u_cdc.bist_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    0.455
   
   
   shift mode, slow corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_bist.finish_count[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    8.643
   scan_in[26] (input)                  u_det2/g_engine[0].u_engine.reference_re_4[11]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   21.867
   
   
   shift mode, slow corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det2/g_engine[0].u_nco.phase_ring[3][13]$_DFF_P_/Q (msdd_top) scan_out[34] (output)                   0.447
   
   
   shift mode, fast corner, setup
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_dispatch.bus_first[1]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)   12.990
   bist_start (input)                   u_bist_pin.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.817
   scan_in[54] (input)                  g_stage[1].u_stage.smp_data_east[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   22.793
   u_cdc.cfg_req$_DFFE_PP0P_/Q (msdd_top) scan_out[55] (output)                  23.419
   
   
   shift mode, fast corner, hold
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q (msdd_top) scan_out[52] (output)                   0.047
   u_apb.apb_prdata[0]$_DFF_PP0_/Q (msdd_top) apb_prdata[0] (output)                  0.152
   
   
   shift mode, fast corner, setup, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   rst_n (input)                        u_det3/u_bist.finish_count[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)   13.207
   scan_in[27] (input)                  u_det2/g_engine[0].u_engine.reference_im_4[2]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   23.048
   
   
   shift mode, fast corner, hold, worst path through a detector pin
   Startpoint                           Endpoint                                Slack
   ---------------------------------------------------------------------------------
   u_det0/step_first[0][27]$_DFFE_PP_/Q (msdd_top) scan_out[3] (output)                    0.111
   
