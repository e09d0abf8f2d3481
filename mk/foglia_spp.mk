# Top-level physical flow: floorplan to GDS, timing, clock report and pictures
# Needs tools/tools.mk for ORFS_MAKE, PNR and SYNTH_BUILD.

TOP_CONFIG := $(PROJECT_ROOT)/flow/foglia_spp/config.mk
TOP_WORK := $(PROJECT_ROOT)/build/pnr/foglia_spp
TOP_RESULTS := $(TOP_WORK)/results/asap7/foglia_spp/base
TOP_NETLIST ?= $(SYNTH_BUILD)/foglia_spp/synth.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/foglia_spp.sdc
SLICE_WORK_DIR := $(PROJECT_ROOT)/build/pnr/spp_slice
SLICE_VIEWS := $(TOP_WORK)/slice_views
SLICE_ABSTRACT ?= $(SLICE_VIEWS)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDFL would put falling-edge flops in a chain.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*

TOP_FLOW = $(ORFS_MAKE) ORFS_DESIGN=foglia_spp \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	SLICE_GDS=$(SLICE_ABSTRACT)/spp_slice.gds \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	-o $(TOP_RESULTS)/1_2_yosys.v \
	-o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-timing \
	top-clock-report top-clock-report-bad top-image top-image-routed top-bumps top-slice-views \
	top-eco

# The top is built on a copy of the slice's views and GDS, taken together, so
# that a slice run in progress cannot change them halfway through a top run.
# New views clear the top's results. Until the slice is routed its GDS is
# missing and the copy holds none.
$(SLICE_VIEWS)/spp_slice.lef: $(SLICE_WORK_DIR)/abstract/spp_slice.lef
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_WORK_DIR)/abstract/spp_slice_*.lib $(SLICE_VIEWS)/
	if [ -f $(SLICE_WORK_DIR)/results/asap7/spp_slice/base/6_final.gds ]; then \
		cp $(SLICE_WORK_DIR)/results/asap7/spp_slice/base/6_final.gds $(SLICE_VIEWS)/spp_slice.gds; \
	fi
	cp $< $@

top-slice-views: $(SLICE_VIEWS)/spp_slice.lef

# Flow settings and hooks, by content. The ECO, which always runs again, and
# the report and picture scripts are left out.
TOP_FLOW_INPUTS := $(TOP_RESULTS)/flow_inputs.sha
TOP_FLOW_FILES = $(filter-out %/bump_sources.toml %/eco.tcl %/picture.tcl %/report_timing.tcl %/clock_report.tcl \
	%/clock_spoil.tcl,$(sort $(wildcard flow/foglia_spp/*)))
$(TOP_FLOW_INPUTS): FORCE
	@$(STAMP) $@ $(TOP_FLOW_FILES) flow/spp_slice/scan_replace.tcl flow/spp_slice/scan_order.tcl \
		tools/tools.mk $(sort $(wildcard tools/hooks/*))

# Netlist and constraints enter the stock flow as if synthesized there. A new
# netlist, SDC, flow setting or slice view clears every later stage.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_ABSTRACT)/spp_slice.lef $(TOP_FLOW_INPUTS)
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) cts

top-grt: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) grt

top-route: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) route

top-final: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) finish

# Timing of a stage at the slow and fast corners, one corner a session:
# ideal clocks when placed, the built tree and extracted parasitics once routed
TOP_TIMING_STAGE ?= 3_place
TOP_TIMING_MODES ?= func

top-timing:
	for mode in $(TOP_TIMING_MODES); do \
		for corner in slow fast; do \
			$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/report_timing.tcl \
				RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE)_$${mode}_$$corner \
				TIMING_STAGE=$(TOP_TIMING_STAGE) TIMING_CORNER=$$corner SDC_MODE=$$mode || exit 1; \
		done; \
	done

# Insertion delay and skew of the top tree, and the slices against it
TOP_CLOCK_STAGE ?= 6_final
TOP_SKEW_LIMIT ?= 30
TOP_BALANCE_LIMIT ?= 30

top-clock-report:
	for corner in slow fast; do \
		$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/clock_report.tcl \
			RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$$corner CLOCK_CORNER=$$corner SDC_MODE=func \
			CLOCK_DB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_SKEW_LIMIT=$(TOP_SKEW_LIMIT) \
			CLOCK_BALANCE_LIMIT=$(TOP_BALANCE_LIMIT) || exit 1; \
	done

# The report must reject a tree with one slice branch made late. The copy is
# taken before routing, so that the new stages can be legalized.
top-clock-report-bad:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/clock_spoil.tcl \
		RUN_LOG_NAME_STEM=clock_spoil SPOIL_IN=$(TOP_RESULTS)/4_cts.odb \
		SPOIL_OUT=$(TOP_WORK)/clock_spoiled.odb
	! $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_spoiled CLOCK_CORNER=slow SDC_MODE=func \
		CLOCK_DB=$(TOP_WORK)/clock_spoiled.odb CLOCK_SKEW_LIMIT=$(TOP_SKEW_LIMIT) \
		CLOCK_BALANCE_LIMIT=$(TOP_BALANCE_LIMIT) > $(TOP_WORK)/clock_spoiled.log 2>&1
	grep "^FAIL u_slice_0" $(TOP_WORK)/clock_spoiled.log

top-image: top-place
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT) \
		PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(TOP_WORK)/top_place.png \
		openroad -exit -no_init $(PROJECT_ROOT)/flow/foglia_spp/picture.tcl

top-image-routed: top-final
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT) \
		PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(TOP_WORK)/top_routed.png \
		openroad -exit -no_init $(PROJECT_ROOT)/flow/foglia_spp/picture.tcl

# Bump feed points for the sign-off configuration, taken from the built grid
top-bumps: top-floorplan
	cp $(TOP_RESULTS)/bump_sources.toml $(PROJECT_ROOT)/flow/foglia_spp/bump_sources.toml

# Hold ECO on the routed top, run after top-final. It is written as the fill
# stage of its own variant and finished there by the stock report and GDS
# merge. Unchanged cells stay where they were routed.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/foglia_spp/$(TOP_ECO_VARIANT)
# The ECO reads its own extraction at FF without coupling, as the coupling
# check reads the sign-off extraction. Read that way, the two put hold at
# most 12.3 ps apart at 99% of the ends under 50 ps on the routed top
# (median 1.4 ps; make hold-margin-eco), so the ECO's margin is 13 ps.
TOP_ECO_MARGIN ?= 13
# Options of the router's own hold repair come from tools/tools.mk.
TOP_ECO_HOLD_OPTIONS ?=
# Setup is repaired first with coupling counted twice at SS, as the coupling
# check counts it. The flow's extraction finds less coupling than the
# sign-off one on long nets: scan_in[2]'s path into u_slice_0 kept +16.8 ps
# there and -19.6 ps in the coupling check (signoff_1000_01), 36.4 ps apart,
# so the margin is 40 ps.
TOP_ECO_SETUP_MARGIN ?= 40

top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_IN=$(TOP_RESULTS)/6_final.odb \
		ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_HOLD_MARGIN=$(TOP_ECO_MARGIN) \
		ECO_HOLD_OPTIONS="$(TOP_ECO_HOLD_OPTIONS)" ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds
