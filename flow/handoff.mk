# hand-off views of both levels into build/handoff: GDS, LEF, Liberty at SS, TT
# and FF, netlist, SPEF at each corner and SDC of each mode. The top's timing
# models are written one corner a session, from its func constraints without the
# ports' driving cell; its SDC of each mode is written out with the budgets
# resolved at the slow corner.
HANDOFF      := $(TOP_ROOT)/build/handoff
HANDOFF_TOP  := $(HANDOFF)/nzt_top
HANDOFF_TILE := $(HANDOFF)/nzt_tile
HANDOFF_WORK := $(HANDOFF)/work
TILE_VIEWS   := $(TOP_ROOT)/build/tile/abstract
TILE_FINAL   := $(TOP_ROOT)/build/tile/final

handoff_libs = $(call top_cell_libs,$(1)) $(TOP_LIB_DIR)/fakeram_256x128.lib \
  $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TILE_VIEWS)/nzt_tile_$(2).lib

# kind:corner:libraries:sdc:output
HANDOFF_SESSIONS = model:slow:SS:nodrive:nzt_top_slow.lib model:typ:TT:nodrive:nzt_top_typ.lib \
  model:fast:FF:nodrive:nzt_top_fast.lib sdc:slow:SS:func:nzt_top_func.sdc sdc:slow:SS:shift:nzt_top_shift.sdc

handoff: THREADS = $(TOP_THREADS)

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(TOP_ROOT)/constraints/nzt_top_func.sdc > $(HANDOFF_WORK)/nzt_top_nodrive.sdc
	cp $(TOP_ROOT)/constraints/nzt_top_func.sdc $(HANDOFF_WORK)/nzt_top_func.sdc
	cp $(TOP_ROOT)/constraints/nzt_top_shift.sdc $(HANDOFF_WORK)/nzt_top_shift.sdc
	for session in $(HANDOFF_SESSIONS); do \
	  kind=$$(echo $$session | cut -d: -f1); corner=$$(echo $$session | cut -d: -f2); \
	  libs=$$(echo $$session | cut -d: -f3); sdc=$$(echo $$session | cut -d: -f4); out=$$(echo $$session | cut -d: -f5); \
	  ( cd $(HANDOFF_WORK) && env HANDOFF_KIND=$$kind HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_TOP)/$$out \
	    HANDOFF_SDC=$(HANDOFF_WORK)/nzt_top_$$sdc.sdc TOP_DB=$(TOP_FINAL)/nzt_top.odb \
	    TOP_SPEF=$(TOP_FINAL)/nzt_top_$$corner.spef \
	    $$(test $$kind-$$corner = model-slow && echo HANDOFF_LEF=$(HANDOFF_TOP)/nzt_top.lef) \
	    HANDOFF_LIBS="$$(case $$libs in SS) echo '$(call handoff_libs,SS,slow)';; TT) echo '$(call handoff_libs,TT,typ)';; \
	      FF) echo '$(call handoff_libs,FF,fast)';; esac)" \
	    $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/handoff.tcl > $(HANDOFF_WORK)/$$out.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$$out.log; exit 1; } ) || exit 1; \
	  test -s $(HANDOFF_TOP)/$$out || { echo "handoff: $$out was not written"; exit 1; }; \
	done
	test -s $(HANDOFF_TOP)/nzt_top.lef
	cp $(TOP_FINAL)/nzt_top.gds $(HANDOFF_TOP)/nzt_top.gds
	cp $(TOP_FINAL)/nzt_top.v $(HANDOFF_TOP)/nzt_top.v
	for corner in slow typ fast; do cp $(TOP_FINAL)/nzt_top_$$corner.spef $(HANDOFF_TOP)/; done
	cp $(TILE_FINAL)/nzt_tile.gds $(TILE_FINAL)/nzt_tile.v $(TILE_VIEWS)/nzt_tile.lef $(HANDOFF_TILE)/
	for corner in slow typ fast; do \
	  cp $(TILE_FINAL)/nzt_tile_$$corner.spef $(TILE_VIEWS)/nzt_tile_$$corner.lib $(HANDOFF_TILE)/; done
	cd $(HANDOFF) && find nzt_top nzt_tile -type f | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256
