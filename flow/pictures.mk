# floorplan picture of the routed top, for the README
# The rule takes its paths from flow/top/top.mk, so this file is included after it.
FLOORPLAN_DEF     ?= $(TOP_BUILD)/final/nzt_top.def
FLOORPLAN_IMAGE   ?= $(TOP_BUILD)/nzt_top_floorplan.png
FLOORPLAN_PICTURE ?= $(TOP_ROOT)/runs/top-floorplan.png
FLOORPLAN_UM      ?= 0.45
FLOORPLAN_LEFS     = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(wildcard $(TOP_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_256x256.lef $(TOP_TILE_LEF)

# The highlights and labels need the viewer's window, which runs offscreen.
# A failed save is only a warning there, so the old image is removed first.
.PHONY: top-floorplan-picture
top-floorplan-picture:
	rm -f $(FLOORPLAN_IMAGE)
	cd $(dir $(FLOORPLAN_IMAGE)) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(FLOORPLAN_DEF) TOP_LEFS="$(FLOORPLAN_LEFS)" \
	  TOP_IMAGE=$(abspath $(FLOORPLAN_IMAGE)) TOP_IMAGE_RESOLUTION=$(FLOORPLAN_UM) \
	  $(TOP_PIN) openroad -gui -exit -no_init $(TOP_ROOT)/flow/top/floorplan_picture.tcl \
	  > $(basename $(FLOORPLAN_IMAGE)).log 2>&1 || { tail -20 $(basename $(FLOORPLAN_IMAGE)).log; exit 1; }
	python3 $(TOP_ROOT)/scripts/top_png_palette.py $(FLOORPLAN_IMAGE) $(FLOORPLAN_PICTURE)
