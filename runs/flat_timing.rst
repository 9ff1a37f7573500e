Flat timing of both levels
==========================

Release run
-----------

``make check-flat-timing`` and ``make check-flat-timing-kit`` as steps of
``make signoff`` in the release run at commit ``1da6201``
(``release_1_0``), on the outputs of that run's whole sign-off of both
levels, one corner a session. Every mode meets setup and hold at both corners
with both Liberty revisions. The blocks below are the head of each check's own
``summary.rpt``.

Revision 0.1.3, the one that sign-off reads::

   Flat timing of msdd_top with four msdd_detector instances
   Source: routed layouts and per-corner extraction from the sign-off outputs in build/signoff
   Clocks: propagated
   Standard cells: /opt/orfs/flow/platforms/ihp-sg13g2/lib, Liberty revision 0.1.3

   mode   corner     setup  setup tns      hold   hold tns
   func   slow      0.470      0.000     0.368      0.000
   func   fast      2.313      0.000     0.100      0.000
   bist   slow      0.470      0.000     0.368      0.000
   bist   fast      2.313      0.000     0.100      0.000
   shift  slow      1.163      0.000     0.368      0.000
   shift  fast      2.826      0.000     0.100      0.000

Revision 0.1.4, the kit's copy::

   Flat timing of msdd_top with four msdd_detector instances
   Source: routed layouts and per-corner extraction from the sign-off outputs in build/signoff
   Clocks: propagated
   Standard cells: /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib, Liberty revision 0.1.4

   mode   corner     setup  setup tns      hold   hold tns
   func   slow      0.219      0.000     0.350      0.000
   func   fast      2.241      0.000     0.074      0.000
   bist   slow      0.219      0.000     0.350      0.000
   bist   fast      2.241      0.000     0.074      0.000
   shift  slow      1.137      0.000     0.350      0.000
   shift  fast      2.813      0.000     0.074      0.000

Worst slack through the port groups of the four detector instances, 0.1.3,
in ns ("none": no path of that kind). ``doc/integration.rst`` holds these
against the detector's budgets::

   Worst slack through each port group of the four detector instances (none: no path)
   func slow, port group smp_*   208 pins  setup    2.706  hold    0.617
   func slow, port group res_*   144 pins  setup    2.177  hold    0.724
   func slow, port group cfg_*   288 pins  setup    0.908  hold    0.860
   func slow, port group bist_*   20 pins  setup    0.788  hold    1.403
   func slow, port group scan_*  100 pins  setup     none  hold    0.518
   func slow, port group test_*    4 pins  setup     none  hold     none
   func slow, port group rst_n     4 pins  setup    0.687  hold     none
   func fast, port group smp_*   208 pins  setup    5.042  hold    0.100
   func fast, port group res_*   144 pins  setup    4.819  hold    0.285
   func fast, port group cfg_*   288 pins  setup    4.563  hold    0.271
   func fast, port group bist_*   20 pins  setup    4.141  hold    0.514
   func fast, port group scan_*  100 pins  setup     none  hold    0.134
   func fast, port group test_*    4 pins  setup     none  hold     none
   func fast, port group rst_n     4 pins  setup    4.018  hold     none
   bist slow, port group smp_*   208 pins  setup    2.706  hold    0.617
   bist slow, port group res_*   144 pins  setup    2.177  hold    0.724
   bist slow, port group cfg_*   288 pins  setup    0.908  hold    0.860
   bist slow, port group bist_*   20 pins  setup    0.788  hold    1.403
   bist slow, port group scan_*  100 pins  setup     none  hold    0.518
   bist slow, port group test_*    4 pins  setup     none  hold     none
   bist slow, port group rst_n     4 pins  setup    0.687  hold     none
   bist fast, port group smp_*   208 pins  setup    5.042  hold    0.100
   bist fast, port group res_*   144 pins  setup    4.819  hold    0.285
   bist fast, port group cfg_*   288 pins  setup    4.563  hold    0.271
   bist fast, port group bist_*   20 pins  setup    4.141  hold    0.514
   bist fast, port group scan_*  100 pins  setup     none  hold    0.134
   bist fast, port group test_*    4 pins  setup     none  hold     none
   bist fast, port group rst_n     4 pins  setup    4.018  hold     none
   shift slow, port group smp_*   208 pins  setup   36.196  hold    0.617
   shift slow, port group res_*   144 pins  setup   35.667  hold    0.724
   shift slow, port group cfg_*   288 pins  setup   34.398  hold    0.860
   shift slow, port group bist_*   20 pins  setup   34.278  hold    1.403
   shift slow, port group scan_*  100 pins  setup   21.892  hold    0.518
   shift slow, port group test_*    4 pins  setup     none  hold     none
   shift slow, port group rst_n     4 pins  setup    7.287  hold     none
   shift fast, port group smp_*   208 pins  setup   38.532  hold    0.100
   shift fast, port group res_*   144 pins  setup   38.309  hold    0.285
   shift fast, port group cfg_*   288 pins  setup   38.053  hold    0.271
   shift fast, port group bist_*   20 pins  setup   37.631  hold    0.514
   shift fast, port group scan_*  100 pins  setup   22.925  hold    0.134
   shift fast, port group test_*    4 pins  setup     none  hold     none
   shift fast, port group rst_n     4 pins  setup   12.723  hold     none

On 0.1.3 the worst setup path, +0.470 ns, is inside ``u_det1`` (a derotator
path, as in the detector's own sign-off) and equals the reset input of
``u_det3``; the worst hold, +0.100 ns, is at the fast corner on the sample
bus into an instance. The earlier runs below are kept as they were recorded.

Earlier run at ``39b350e``
--------------------------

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
   
