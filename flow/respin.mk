# equivalence of the synthesized top with release 1.2.1's changed netlist
RESPIN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESPIN_BUILD  = $(realpath $(RESPIN_ROOT)/build)/respin
RESPIN_TAG   ?= v1.2.1
RESPIN_SRC    = $(realpath $(RESPIN_ROOT)/build)/$(RESPIN_TAG)/src

# release 1.2.1 as its own release run builds it, unless a netlist is given
RESPIN_OLD_NETLIST ?= $(RESPIN_SRC)/build/eco/final/nzt_top.v

# spare flip-flops of the change and the registers that they became in the RTL
RESPIN_REGISTERS = spare_gather_2_sdfh_1=u_apb_regs.u_reg_file.fill_overrun_status_q

RESPIN_LIBS = $(addprefix --lib ,$(TOP_SYNTH_LIBS))
RESPIN_JOB  = --top nzt_top --netlist $(TOP_NETLIST) --clock clk --clock apb_pclk \
              --const scan_en=0 --remove-port scan_out $(RESPIN_LIBS)

.PHONY: equivalence-respin equivalence-respin-faults
equivalence-respin equivalence-respin-faults: THREADS = $(TOP_THREADS)

# The tag's make is started without this make's flags, because command-line
# variables such as RESPIN_OLD_NETLIST or THREADS would otherwise reach it through
# MAKEFLAGS, and it is called by name so that make -n does not start it. It keeps
# the release run's thread counts unless RESPIN_TAG_ARGS sets them.
RESPIN_TAG_ARGS ?=
RESPIN_TAG_MAKE = cd $(RESPIN_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make $(RESPIN_TAG_ARGS)

$(RESPIN_SRC)/build/eco/final/nzt_top.v:
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)/build
	git -C $(RESPIN_ROOT) archive $(RESPIN_TAG) | tar -x -C $(RESPIN_SRC)
	$(RESPIN_TAG_MAKE) synth-tile place-tile route-tile
	$(RESPIN_TAG_MAKE) tile-abstract
	$(RESPIN_TAG_MAKE) synth-top place-top route-top report-routed-top
	$(RESPIN_TAG_MAKE) eco

# unused spares out, the change's flip-flop under its RTL name
$(RESPIN_BUILD)/old.v: $(RESPIN_OLD_NETLIST) synth-top
	mkdir -p $(RESPIN_BUILD)
	python3 $(RESPIN_ROOT)/scripts/respin_netlist.py $(RESPIN_OLD_NETLIST) -o $@ --list $(RESPIN_BUILD)/spares.txt \
	  --match $(TOP_NETLIST) $(addprefix --rename ,$(RESPIN_REGISTERS)) $(RESPIN_LIBS)

equivalence-respin: $(RESPIN_BUILD)/old.v
	$(EQ_RUN) --work $(RESPIN_BUILD)/equivalence --reference-netlist $< $(RESPIN_JOB) \
	  > $(RESPIN_BUILD)/equivalence.log 2>&1 || { tail -20 $(RESPIN_BUILD)/equivalence.log; exit 1; }
	cat $(RESPIN_BUILD)/equivalence/summary.txt

# each fault must be reported as a difference (exit 1), not only as no answer
RESPIN_FAULTS = revision overrun id_write
RESPIN_FAULT_revision = -e '/u_revision.u_bit0 /{s/TIEHIx1/TIELOx1/;s/\.H(/.L(/}' \
                        -e '/u_revision.u_bit1 /{s/TIELOx1/TIEHIx1/;s/\.L(/.H(/}'
RESPIN_FAULT_overrun  = -e '/ spare_gather_2_oai21_1 /s/OAI21x1_/AOI21x1_/'
RESPIN_FAULT_id_write = -e '/ spare_apb_1_nor2_1 /s/NOR2x1_/OR2x2_/'

equivalence-respin-faults: $(RESPIN_BUILD)/old.v
	mkdir -p $(RESPIN_BUILD)/faults
	$(foreach fault,$(RESPIN_FAULTS),sed $(RESPIN_FAULT_$(fault)) $< > $(RESPIN_BUILD)/faults/$(fault).v &&) true
	for fault in $(RESPIN_FAULTS); do \
	  ! cmp -s $< $(RESPIN_BUILD)/faults/$$fault.v || { echo "$$fault: no cell changed"; exit 1; }; \
	  $(EQ_RUN) --work $(RESPIN_BUILD)/faults/$$fault --reference-netlist $(RESPIN_BUILD)/faults/$$fault.v $(RESPIN_JOB) \
	    > $(RESPIN_BUILD)/faults/$$fault.log 2>&1; \
	  status=$$?; \
	  echo "$$fault: exit $$status"; grep "^  differs" $(RESPIN_BUILD)/faults/$$fault/summary.txt; \
	  test $$status -eq 1 || exit 1; \
	done
