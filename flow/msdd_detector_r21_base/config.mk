# Release 2.1's detector settings, before its spare cells
# Release 2.0's detector settings and outline, with clock gates inferred on the registers that hold their value
# most cycles (runs/power_recovery.rst).

include flow/msdd_detector_r2_base/config.mk

# Synthesis
# Registers whose enables become clock gates: the result's header and decided bits, the best total and its
# candidate, the burst's configuration and descriptor copies, the phase steps, the buffer's descriptors, sample
# and load address, the traceback's addresses and bit count, and every SRAM wrapper's launch address and data.
# The wrappers' enables and read capture registers, the port registers, the sequencer, the result's send control,
# BIST and the engines stay on their own clocks.
CLOCK_GATING := \
  u_result.header* u_result.bits* \
  u_best.best_* u_best.candidate_total* u_best.candidate_hypothesis* \
  doppler_base* doppler_delta* forget* burst_desc* step_first* \
  u_buffer.desc* u_buffer.sample_re* u_buffer.sample_im* u_buffer.load_address* \
  u_traceback.write_address* u_traceback.read_address* u_traceback.bit_count* \
  *.u_sample_memory.addr_pin* *.u_sample_memory.din_pin* *.u_sample_memory.bist_addr_pin* \
  *.u_sample_memory.bist_din_pin* \
  u_traceback.u_survivor_memory.addr_pin* u_traceback.u_survivor_memory.din_pin* \
  u_traceback.u_survivor_memory.bist_addr_pin* u_traceback.u_survivor_memory.bist_din_pin*

# Pins
# Copied from release 2.0's spare detector, so that the top sees the same abstract pins.
PIN_LEVEL := msdd_detector_r2
export PIN_DEF := build/msdd_detector_r2/final.def
