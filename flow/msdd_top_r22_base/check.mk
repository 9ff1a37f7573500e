# Release 2.2's top check settings, before its spare cells

include flow/msdd_top/check.mk
