include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.idle.toml", "signoff/msdd_detector.bench.toml"]
# Release 2.1's detector over the idle span: the same sources and layout as
# signoff/msdd_detector_r21.release_2_1.toml
name = "msdd_detector_r21.idle"
design = "build/release_2_1/msdd_detector_r2.json"

[files]
synth = "build/msdd_detector_r21_base/synth/msdd_detector.v"
def = "build/msdd_detector_r21/final.def"
gds = "build/msdd_detector_r21/final.gds"
