include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.idle.toml", "signoff/msdd_detector.release_2_0_bench.toml"]
# Release 2.0's detector over the idle span: the same sources and layout as signoff/msdd_detector_r2.toml
design = "build/release_2_0/msdd_detector_r2.json"

[files]
synth = "build/msdd_detector_r2_base/synth/msdd_detector.v"
def = "build/msdd_detector_r2/final.def"
gds = "build/msdd_detector_r2/final.gds"
