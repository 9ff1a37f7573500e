# Release 2.0's top check settings, before its spare cells

include flow/msdd_top/check.mk
