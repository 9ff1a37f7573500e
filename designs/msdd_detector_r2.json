{
  "top": "msdd_detector",
  "files": [
    "rtl/msdd_pkg.sv",
    "rtl/msdd_sram_256x32.sv",
    "rtl/msdd_sram_256x16.sv",
    "rtl/msdd_clock_gate.sv",
    "rtl/msdd_reset_sync.sv",
    "rtl/msdd_sine_table.sv",
    "rtl/msdd_nco.sv",
    "rtl/msdd_engine.sv",
    "rtl/msdd_best.sv",
    "rtl/msdd_buffer.sv",
    "rtl/msdd_traceback.sv",
    "rtl/msdd_result.sv",
    "rtl/msdd_bist.sv",
    "rtl/msdd_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "msdd_tb",
    "files": [
      "rtl/msdd_sync.sv",
      "rtl/msdd_cdc.sv",
      "rtl/msdd_apb.sv",
      "rtl/msdd_regs.sv",
      "rtl/msdd_ingest.sv",
      "rtl/msdd_queue.sv",
      "rtl/msdd_dispatch.sv",
      "rtl/msdd_bus_stage.sv",
      "rtl/msdd_collect.sv",
      "rtl/msdd_mode.sv",
      "rtl/msdd_top.sv",
      "tb/msdd_tb_pkg.sv",
      "tb/msdd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_det0",
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=doppler",
      "+test=config",
      "+test=framing",
      "+test=drop_saturation",
      "+test=access_error",
      "+test=bist",
      "+test=bist_traffic",
      "+test=bist_grant",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets_commit +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msdd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msdd_detector/config.mk",
    "sdc": [
      "constraints/msdd_detector/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Desenvolvimento e uso de modulos para processamento de sinais em FPGA, section 3.3"
    ]
  }
}
