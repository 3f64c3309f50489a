# 1.25 GHz grade: the 1.125 GHz grade's settings with the differences below
GRADE := 1250
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
