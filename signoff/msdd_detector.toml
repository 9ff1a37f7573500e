include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.common.toml", "signoff/msdd_detector.release_1_0_bench.toml"]
# Release 1.0's copy of the sources, whose detector RTL and top bench the release was signed off with
design = "build/release_1_0/msdd_detector.json"

[files]
synth = "build/msdd_detector/synth/msdd_detector.v"
def = "build/msdd_detector/final.def"
gds = "build/msdd_detector/final.gds"
