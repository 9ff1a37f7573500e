include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.common.toml", "signoff/msdd_detector.release_1_0_bench.toml"]
# Release 1.0's copy of the sources, whose detector RTL and top bench the release was signed off with
design = "build/release_1_0/msdd_detector.json"

# The lean detector: the same RTL synthesized at high effort, placed, routed and given spare cells anew
[files]
synth = "build/msdd_detector_lean_base/synth/msdd_detector.v"
def = "build/msdd_detector_lean/final.def"
gds = "build/msdd_detector_lean/final.gds"

# A drop-in for release 1.3.1's spare detector
# The top reads the same abstract, so the ports, the pins' shapes, their order and the outline stay. Synthesis ran
# again, so the logic is not held to the released netlist; equiv and rtl prove it.
[frozen]
start = "build/msdd_detector_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
