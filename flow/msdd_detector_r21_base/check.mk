# Release 2.1's detector check settings, before its spare cells

include flow/msdd_detector/check.mk
