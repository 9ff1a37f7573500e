# Release 2.1's top settings, before its spare cells
# Release 2.0's top settings and outline around four of release 2.1's detectors, with clock gates inferred on the
# registers that hold their value most cycles (runs/power_recovery.rst).

include flow/msdd_top_r2_base/config.mk
DETECTOR_LEVEL := msdd_detector_r21

# Synthesis
# Registers whose enables become clock gates: the queue SRAM wrappers' launch address and data, the queue's
# descriptors, the sample bus stages, which hold while no lane is valid, and the ingest and collector counters.
# The result bus, the port registers, the APB domain, the crossings, the synchronizers and BIST stay on their
# own clocks.
CLOCK_GATING := \
  u_queue.g_slot*.u_sram.addr_pin* u_queue.g_slot*.u_sram.din_pin* \
  u_queue.g_slot*.u_sram.bist_addr_pin* u_queue.g_slot*.u_sram.bist_din_pin* \
  u_queue.desc* \
  g_stage*.u_stage.smp_data_east* g_stage*.u_stage.smp_desc_east* \
  u_ingest.dropped* u_ingest.accepted* u_collect.sent*

# Pins
# Copied from release 2.0's spare top.
PIN_LEVEL := msdd_top_r2
export PIN_DEF := build/msdd_top_r2/final.def
