# Release 2.0's detector check settings, before its spare cells

include flow/msdd_detector/check.mk
