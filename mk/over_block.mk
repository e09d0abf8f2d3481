# Slew and capacitance margins of the top's nets into and over the slices
# Needs tools/tools.mk for PNR.

OVER_BLOCK_WORK := build/overblock
OVER_BLOCK_DB ?= build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.odb
OVER_BLOCK_SPEF ?= build/signoff/$(TOP_SIGNOFF)/parasitics/SS.spef
OVER_BLOCK_SDC ?= constraints/foglia_spp.sdc
OVER_BLOCK_SLICE_LIB ?= build/pnr/foglia_spp/slice_views/spp_slice_slow.lib
OVER_BLOCK_BLOCKS ?= u_slice_0 u_slice_1 u_slice_2 u_slice_3
OVER_BLOCK_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
OVER_BLOCK_TIMEOUT ?= 900

# The router's repair aims at this slew on nets into or over a hardened
# block. The check only counts the nets above it.
OVER_BLOCK_SLEW_AIM ?= 71.263
OVER_BLOCK_MAX_TRANSITION ?=

# Extraction of the routed top in the router, used only when OVER_BLOCK_SPEF
# names it, while the sign-off run has not yet extracted the top
OVER_BLOCK_OWN_SPEF := $(OVER_BLOCK_WORK)/extracted/SS.spef

$(OVER_BLOCK_OWN_SPEF): $(OVER_BLOCK_DB) scripts/over_block/extract.tcl
	mkdir -p $(@D)
	OVER_BLOCK_DB=$(OVER_BLOCK_DB) OVER_BLOCK_RULES=$(OVER_BLOCK_RULES) OVER_BLOCK_OWN_SPEF=$@ \
		$(PNR) -exit -no_init scripts/over_block/extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -n 20 $(@D)/extract.log; exit 1; }

# One check: $(call over_block_check,SPEF,MAX_TRANSITION,REPORT)
over_block_check = SDC_MODE=func FLAT_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM FLAT_VT="LVT SLVT" \
	OVER_BLOCK_DB=$(OVER_BLOCK_DB) OVER_BLOCK_SPEF=$(1) OVER_BLOCK_SDC=$(OVER_BLOCK_SDC) \
	OVER_BLOCK_SLICE_LIB=$(OVER_BLOCK_SLICE_LIB) OVER_BLOCK_BLOCKS="$(OVER_BLOCK_BLOCKS)" \
	OVER_BLOCK_SLEW_AIM=$(OVER_BLOCK_SLEW_AIM) OVER_BLOCK_MAX_TRANSITION=$(2) OVER_BLOCK_REPORT=$(3) \
	timeout $(OVER_BLOCK_TIMEOUT) $(PNR) -exit -no_init scripts/over_block/margins.tcl > $(3:.rpt=.log) 2>&1

.PHONY: over-block-spef over-block-nets over-block-nets-bad
over-block-spef: $(OVER_BLOCK_OWN_SPEF)

over-block-nets: $(filter $(OVER_BLOCK_OWN_SPEF),$(OVER_BLOCK_SPEF))
	mkdir -p $(OVER_BLOCK_WORK)
	rm -f $(OVER_BLOCK_WORK)/margins.rpt*
	status=0; \
		$(call over_block_check,$(OVER_BLOCK_SPEF),$(OVER_BLOCK_MAX_TRANSITION),$(OVER_BLOCK_WORK)/margins.rpt) || status=$$?; \
		if [ -f $(OVER_BLOCK_WORK)/margins.rpt.summary ]; then cat $(OVER_BLOCK_WORK)/margins.rpt.summary; \
		else tail -n 20 $(OVER_BLOCK_WORK)/margins.log; fi; \
		exit $$status

# A max transition tightened below the routed slews must fail, and so must a
# missing extraction.
OVER_BLOCK_BAD := $(OVER_BLOCK_WORK)/bad
OVER_BLOCK_BAD_TRANSITION ?= 60

over-block-nets-bad: $(filter $(OVER_BLOCK_OWN_SPEF),$(OVER_BLOCK_SPEF))
	mkdir -p $(OVER_BLOCK_BAD)
	rm -f $(OVER_BLOCK_BAD)/*.rpt*
	! $(call over_block_check,$(OVER_BLOCK_SPEF),$(OVER_BLOCK_BAD_TRANSITION),$(OVER_BLOCK_BAD)/tight.rpt)
	cat $(OVER_BLOCK_BAD)/tight.rpt.summary
	grep -q '^FAIL slew over the limit at [0-9]* pins' $(OVER_BLOCK_BAD)/tight.rpt.summary
	! $(call over_block_check,$(OVER_BLOCK_BAD)/missing.spef,,$(OVER_BLOCK_BAD)/missing.rpt)
	grep -q '^FAIL missing input OVER_BLOCK_SPEF' $(OVER_BLOCK_BAD)/missing.rpt.summary
	@echo "over-block nets: the tightened limit and the missing extraction were caught"
