# 1.25 GHz grade: the 1.125 GHz grade's settings with the differences below
GRADE := 1250
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 1.3's outline and pins, whatever area synthesis at 800 ps gives
export DIE_AREA  = 0 0 60.048 60.21
export CORE_AREA = 1.08 1.08 58.968 59.13
export TILE_PIN_TABLE = $(TILE_FLOW)/pin_places_1250.txt
