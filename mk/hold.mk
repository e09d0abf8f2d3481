# Hold cells of each level by the pin that they delay, by cell, and the worst
# hold paths of each pin class with them taken out (scripts/hold_breakdown.tcl)

HOLD_WORK := $(PROJECT_ROOT)/build/hold
HOLD_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
HOLD_TOP_DB ?= $(TOP_WORK)/results/asap7/foglia_spp/eco/6_final.odb

.PHONY: hold-breakdown hold-breakdown-slice hold-breakdown-top
hold-breakdown: hold-breakdown-slice hold-breakdown-top

hold-breakdown-slice:
	mkdir -p $(HOLD_WORK)
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_breakdown.tcl \
		RUN_LOG_NAME_STEM=hold_breakdown SDC_MODE=flow HOLD_DB=$(HOLD_SLICE_DB) $(HOLD_LIMITS) \
		HOLD_SDC=$(abspath $(SLICE_SDC)) HOLD_OUT=$(HOLD_WORK)/spp_slice.txt
	test -s $(HOLD_WORK)/spp_slice.txt

hold-breakdown-top:
	mkdir -p $(HOLD_WORK)
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_breakdown.tcl \
		RUN_LOG_NAME_STEM=hold_breakdown SDC_MODE=flow HOLD_DB=$(HOLD_TOP_DB) $(HOLD_LIMITS) \
		HOLD_SDC=$(abspath $(TOP_SDC)) HOLD_OUT=$(HOLD_WORK)/foglia_spp.txt
	test -s $(HOLD_WORK)/foglia_spp.txt

# Hold slack at FF on the flow's placement estimate against the sign-off
# extraction of the same routed layout (scripts/hold_margin.tcl); the
# repair's margins are set from it.
HOLD_WINDOW ?= 50
# The sign-off extraction is read as the coupling check reads it at FF, with
# coupling left out (make coupling): hold repair must meet that bound.
HOLD_COUPLING ?= 0
HOLD_SLICE_SPEF ?= $(PROJECT_ROOT)/build/signoff/$(SLICE_SIGNOFF)/parasitics/FF.spef
HOLD_TOP_SPEF ?= $(PROJECT_ROOT)/build/signoff/$(TOP_SIGNOFF)/parasitics/FF.spef

.PHONY: hold-margin hold-margin-slice hold-margin-top
hold-margin: hold-margin-slice hold-margin-top

hold-margin-slice:
	mkdir -p $(HOLD_WORK)
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_margin.tcl \
		RUN_LOG_NAME_STEM=hold_margin SDC_MODE=flow HOLD_DB=$(HOLD_SLICE_DB) \
		HOLD_SDC=$(abspath $(SLICE_SDC)) HOLD_SPEF=$(HOLD_SLICE_SPEF) HOLD_WINDOW=$(HOLD_WINDOW) \
		HOLD_SPEF_COUPLING=$(HOLD_COUPLING) HOLD_OUT=$(HOLD_WORK)/spp_slice_margin.txt
	test -s $(HOLD_WORK)/spp_slice_margin.txt

hold-margin-top:
	mkdir -p $(HOLD_WORK)
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_margin.tcl \
		RUN_LOG_NAME_STEM=hold_margin SDC_MODE=flow HOLD_DB=$(HOLD_TOP_DB) \
		HOLD_SDC=$(abspath $(TOP_SDC)) HOLD_SPEF=$(HOLD_TOP_SPEF) HOLD_WINDOW=$(HOLD_WINDOW) \
		HOLD_SPEF_COUPLING=$(HOLD_COUPLING) HOLD_OUT=$(HOLD_WORK)/foglia_spp_margin.txt
	test -s $(HOLD_WORK)/foglia_spp_margin.txt

# The top's ECO repairs on its own extraction, read at FF with coupling left
# out (flow/foglia_spp/eco.tcl): the same comparison for its margin.
hold-margin-eco:
	mkdir -p $(HOLD_WORK)
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_margin.tcl \
		RUN_LOG_NAME_STEM=hold_margin_eco SDC_MODE=flow HOLD_DB=$(HOLD_TOP_DB) \
		HOLD_SDC=$(abspath $(TOP_SDC)) HOLD_SPEF=$(HOLD_TOP_SPEF) HOLD_WINDOW=$(HOLD_WINDOW) \
		HOLD_ESTIMATE_SPEF=$(TOP_WORK)/objects/asap7/foglia_spp/eco/eco_final.spef \
		HOLD_ESTIMATE_COUPLING=0 HOLD_SPEF_COUPLING=$(HOLD_COUPLING) \
		HOLD_OUT=$(HOLD_WORK)/foglia_spp_margin_eco.txt
	test -s $(HOLD_WORK)/foglia_spp_margin_eco.txt

# Hold cells of each level held to the targets of release 1.1: at most a
# quarter of release 1.0's count and a third of its area at each level.
HOLD_SLICE_LIMITS := HOLD_MAX_CELLS=1646 HOLD_MAX_AREA=186
HOLD_TOP_LIMITS := HOLD_MAX_CELLS=1815 HOLD_MAX_AREA=188

.PHONY: hold-cells
hold-cells:
	$(MAKE) hold-breakdown-slice HOLD_LIMITS="$(HOLD_SLICE_LIMITS)"
	$(MAKE) hold-breakdown-top HOLD_LIMITS="$(HOLD_TOP_LIMITS)"
	grep -h "^HOLD CELLS" $(SLICE_WORK)/logs/asap7/spp_slice/base/hold_breakdown.log \
		$(TOP_WORK)/logs/asap7/foglia_spp/base/hold_breakdown.log

# The slice's hold ECO after detailed routing repairs on the flow's own
# extraction read at FF without coupling (flow/spp_slice/post_route.tcl): the
# same comparison, from the final report's extraction of the same layout.
HOLD_SLICE_FLOW_SPEF ?= $(SLICE_RESULTS)/6_final.spef

hold-margin-slice-route:
	mkdir -p $(HOLD_WORK)
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/hold_margin.tcl \
		RUN_LOG_NAME_STEM=hold_margin_route SDC_MODE=flow HOLD_DB=$(HOLD_SLICE_DB) \
		HOLD_SDC=$(abspath $(SLICE_SDC)) HOLD_SPEF=$(HOLD_SLICE_SPEF) HOLD_WINDOW=$(HOLD_WINDOW) \
		HOLD_ESTIMATE_SPEF=$(HOLD_SLICE_FLOW_SPEF) HOLD_ESTIMATE_COUPLING=0 \
		HOLD_SPEF_COUPLING=$(HOLD_COUPLING) HOLD_OUT=$(HOLD_WORK)/spp_slice_margin_route.txt
	test -s $(HOLD_WORK)/spp_slice_margin_route.txt
