# Slice physical flow from floorplan to GDS, views for the top, checks and pictures
# Needs tools/tools.mk for ORFS_MAKE and SYNTH_BUILD.

SLICE_CONFIG := $(PROJECT_ROOT)/flow/spp_slice/config.mk
SLICE_WORK := $(PROJECT_ROOT)/build/pnr/spp_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/spp_slice/base
SLICE_ABSTRACT_DIR := $(SLICE_WORK)/abstract
SLICE_NETLIST ?= $(SYNTH_BUILD)/spp_slice/synth.v
SLICE_SDC ?= $(PROJECT_ROOT)/constraints/spp_slice.sdc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDFL would put falling-edge flops in a chain.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*

SLICE_FLOW = $(ORFS_MAKE) ORFS_DESIGN=spp_slice \
	DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_WORK) \
	SDC_FILE=$(abspath $(SLICE_SDC)) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(SLICE_CLOCK_BALANCE) \
	$(SLICE_ROUTE_HOLD) \
	-o $(SLICE_RESULTS)/1_2_yosys.v \
	-o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-timing \
	slice-clock-report slice-abstract slice-check-views slice-check slice-check-bad slice-image slice-image-routed

# Flow settings and hooks, by content
SLICE_FLOW_INPUTS := $(SLICE_RESULTS)/flow_inputs.sha
$(SLICE_FLOW_INPUTS): FORCE
	@$(STAMP) $@ $(sort $(wildcard flow/spp_slice/*)) tools/tools.mk $(sort $(wildcard tools/hooks/*))

# Netlist and constraints enter the stock flow as if synthesized there. A new
# netlist, SDC or flow setting clears every later stage, since make is told
# to treat the copies as old. A synthesis run that rewrites the same netlist
# keeps them.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW_INPUTS)
	mkdir -p $(@D)
	if cmp -s $(SLICE_NETLIST) $@ && cmp -s $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc \
	    && [ $(SLICE_FLOW_INPUTS) -ot $@ ]; then \
		touch $@; \
	else \
		rm -f $(SLICE_RESULTS)/[1-6]_*; \
		cp $(SLICE_NETLIST) $@; \
		cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; \
	fi

slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) place

slice-cts: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) cts

slice-grt: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) grt

slice-route: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) route

slice-final: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) finish
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/flow/spp_slice/gds_pins.py \
		$(SLICE_RESULTS)/6_1_merged.gds $(SLICE_RESULTS)/6_final.gds

# Timing of a stage in each sign-off mode at the slow and fast corners, one
# corner a session
SLICE_TIMING_STAGE ?= 6_final

slice-timing:
	for mode in func shift capture; do \
		for corner in slow fast; do \
			$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spp_slice/report_timing.tcl \
				RUN_LOG_NAME_STEM=timing_$(SLICE_TIMING_STAGE)_$${mode}_$$corner \
				TIMING_STAGE=$(SLICE_TIMING_STAGE) TIMING_CORNER=$$corner SDC_MODE=$$mode || exit 1; \
		done; \
	done

slice-check: slice-check-views
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(SLICE_RESULTS)/3_place.odb \
		CHECK_LEF=$(SLICE_CHECK_DIR)/spp_slice.lef

# The check must reject a placement with a bank turned, a pin on the wrong
# edge, a band removed and a chain cut.
slice-check-bad: slice-check-views
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan_spoil.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_spoil SPOIL_IN=$(SLICE_RESULTS)/3_place.odb \
		SPOIL_OUT=$(SLICE_WORK)/spoiled.odb
	! $(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_DB=$(SLICE_WORK)/spoiled.odb \
		CHECK_LEF=$(SLICE_CHECK_DIR)/spp_slice.lef \
		> $(SLICE_WORK)/spoiled_check.log 2>&1
	grep "^FAIL" $(SLICE_WORK)/spoiled_check.log
	grep -q "^FAIL.*orientation" $(SLICE_WORK)/spoiled_check.log
	grep -q "^FAIL pin edges" $(SLICE_WORK)/spoiled_check.log
	grep -q "^FAIL.*M6 band" $(SLICE_WORK)/spoiled_check.log
	grep -q "^FAIL scan chains" $(SLICE_WORK)/spoiled_check.log

slice-image: slice-place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_RESULTS)/3_place.def \
		IMAGE_PNG=$(SLICE_WORK)/slice_place.png FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init $(PROJECT_ROOT)/scripts/slice_image.tcl

slice-image-routed: slice-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_RESULTS)/6_final.def \
		IMAGE_PNG=$(SLICE_WORK)/slice_routed.png FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init $(PROJECT_ROOT)/scripts/slice_image.tcl

# Views for the top from the routed slice. Each corner is written in a
# session of its own, since a session with several gives the fast view the
# slow clock-to-output.
SLICE_ABSTRACT_STAGE ?= 6_final

slice-abstract: slice-final
	for corner in slow fast typ; do \
		$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spp_slice/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner SDC_MODE=func \
			ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_ABSTRACT_DIR)/spp_slice.v
	cp $(SLICE_SDC) $(SLICE_ABSTRACT_DIR)/spp_slice.sdc

# The floorplan check needs only the placed slice's LEF, so it does not wait
# for routing.
SLICE_CHECK_DIR := $(SLICE_WORK)/check_views

slice-check-views: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spp_slice/abstract.tcl \
		RUN_LOG_NAME_STEM=check_views ABSTRACT_CORNER=slow SDC_MODE=func \
		ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(SLICE_CHECK_DIR)

# Insertion delay and skew of the slice tree, from a stage's database
SLICE_CLOCK_STAGE ?= 6_final
SLICE_SKEW_LIMIT ?= 30

slice-clock-report:
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_tree_report.tcl \
		RUN_LOG_NAME_STEM=clock_tree_$(SLICE_CLOCK_STAGE) CLOCK_CORNER=slow SDC_MODE=func \
		CLOCK_DB=$(SLICE_RESULTS)/$(SLICE_CLOCK_STAGE).odb \
		CLOCK_SDC=$(abspath $(SLICE_SDC)) CLOCK_SKEW_LIMIT=$(SLICE_SKEW_LIMIT)
