include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top_r2.sources.toml", "signoff/msdd_top.idle.toml", "signoff/msdd_top.bench.toml", "signoff/msdd_top_r22.crossings.toml"]
# Release 2.2's top over the idle span: the same sources and layout as signoff/msdd_top_r22.toml
design = "design.json"

[files]
synth = "build/msdd_top_r22_base/synth/msdd_top.v"
def = "build/msdd_top_r22/final.def"
gds = "build/msdd_top_r22/final.gds"

# Each instance counts at the detector's idle run
[vars]
detector_report = "build/signoff_power/msdd_detector_r21_idle/report.json"

[[macro]]
name = "msdd_detector"
lef = "build/msdd_detector_r21/abstract/msdd_detector.lef"
gds = "build/msdd_detector_r21/final.gds"
lib = { slow = "build/msdd_detector_r21/abstract/msdd_detector_slow.lib", typical = "build/msdd_detector_r21/abstract/msdd_detector_typ.lib", fast = "build/msdd_detector_r21/abstract/msdd_detector_fast.lib" }
report = "$detector_report"
