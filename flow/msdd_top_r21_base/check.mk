# Release 2.1's top check settings, before its spare cells

include flow/msdd_top/check.mk
