include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.common.toml"]
design = "designs/msdd_detector.json"

[files]
synth = "build/msdd_detector/synth/msdd_detector.v"
def = "build/msdd_detector/final.def"
gds = "build/msdd_detector/final.gds"
