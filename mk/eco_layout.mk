# Release 1.4: the metal-only change on Release 1.3's routed top
# Needs mk/foglia_spp.mk. The top's hold-ECO variant is the released layout;
# the change is built in a variant of its own from a copy of it.

METAL_VARIANT = rev1
METAL_START_DIR = $(TOP_WORK)/results/asap7/foglia_spp/$(TOP_ECO_VARIANT)
METAL_RESULTS = $(TOP_WORK)/results/asap7/foglia_spp/$(METAL_VARIANT)
METAL_WORK = $(TOP_WORK)/metal_$(METAL_VARIANT)
METAL_START = $(METAL_WORK)/start
METAL_CHANGES = $(PROJECT_ROOT)/flow/foglia_spp/metal_changes.tcl
# Layers of the new wiring
METAL_LAYERS ?= M2-M4
METAL_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(METAL_VARIANT)
METAL_LOGS = $(TOP_WORK)/logs/asap7/foglia_spp/$(METAL_VARIANT)

.PHONY: metal-start metal-edits metal-route metal-final metal-change

# Release 1.3's final top DEF (release_04). The change starts only from it.
METAL_START_MD5 := e4ce1b9f5b7c5473222be1254aa8b73b

# A copy of the released top, kept aside for the frozen check and later fixes
metal-start:
	rm -rf $(METAL_START)
	mkdir -p $(METAL_START)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds; do \
		cp $(METAL_START_DIR)/$$file $(METAL_START)/$$file || exit 1; \
	done
	md5sum $(METAL_START)/6_final.def | tee $(METAL_START)/6_final.def.md5
	grep -q '^$(METAL_START_MD5) ' $(METAL_START)/6_final.def.md5 \
		|| { echo "metal-start: the top is not Release 1.3's (DEF MD5 $(METAL_START_MD5) expected)"; exit 1; }

metal-edits:
	mkdir -p $(METAL_WORK) $(METAL_RESULTS)
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_edits.tcl RUN_LOG_NAME_STEM=6_0_metal_edits \
		METAL_IN=$(METAL_START)/6_final.odb METAL_CHANGES=$(METAL_CHANGES) \
		METAL_PINS=$(METAL_WORK)/pins.txt METAL_PATCHED_DEF=$(METAL_WORK)/patched.def \
		METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt
	$(PYTHON) scripts/eco/metal_routes.py scratch --patched $(METAL_WORK)/patched.def --pins $(METAL_WORK)/pins.txt \
		--scratch-def $(METAL_WORK)/scratch.def --plan $(METAL_WORK)/plan.json --route-list $(METAL_WORK)/route.txt \
		| tee $(METAL_WORK)/plan.txt

metal-route:
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route \
		METAL_SCRATCH_DEF=$(METAL_WORK)/scratch.def METAL_ROUTE_LIST=$(METAL_WORK)/route.txt \
		METAL_LAYERS=$(METAL_LAYERS) METAL_DRC_REPORT=$(METAL_WORK)/scratch_drc.rpt \
		METAL_ROUTED_DEF=$(METAL_WORK)/scratch_routed.def
	$(PYTHON) scripts/eco/metal_routes.py splice --patched $(METAL_WORK)/patched.def \
		--routed $(METAL_WORK)/scratch_routed.def --plan $(METAL_WORK)/plan.json --final-def $(METAL_WORK)/final.def

metal-change: metal-start metal-edits metal-route metal-final

# The spliced layout, checked against the released one in the area of the
# change, then finished by the stock report and GDS merge
metal-final:
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_final.tcl RUN_LOG_NAME_STEM=6_0_metal_check_released $(METAL_WIRING) \
		METAL_CHECK_DEF=$(METAL_START)/6_final.def METAL_PINS=$(METAL_WORK)/pins.txt \
		METAL_CHECK_PREFIX=$(METAL_WORK)/released
	rm -f $(METAL_RESULTS)/6_*
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_final.tcl RUN_LOG_NAME_STEM=6_0_metal_check_changed $(METAL_WIRING) \
		METAL_CHECK_DEF=$(METAL_WORK)/final.def METAL_PINS=$(METAL_WORK)/pins.txt \
		METAL_CHECK_PREFIX=$(METAL_WORK)/changed METAL_OUT_ODB=$(METAL_RESULTS)/6_1_fill.odb \
		METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt
	$(PYTHON) scripts/eco/metal_check.py --released $(METAL_WORK)/released --changed $(METAL_WORK)/changed \
		--released-log $(METAL_LOGS)/6_0_metal_check_released.log --changed-log $(METAL_LOGS)/6_0_metal_check_changed.log \
		--scratch $(METAL_WORK)/scratch_drc.rpt --routed $(METAL_WORK)/route.txt | tee $(METAL_WORK)/check.txt
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report do-gds
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_dont_touch.tcl RUN_LOG_NAME_STEM=6_0_metal_dont_touch \
		METAL_ODB=$(METAL_RESULTS)/6_final.odb METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt

# Synthesis of the patched top, the netlist that the change's equivalence
# check proves the changed layout against, and the comparison of its cones
# with the released top's netlist
METAL_SYNTH_DIR := build/synth/foglia_spp_$(METAL_VARIANT)
METAL_SYNTH_FILES = $(addprefix build/eco/source/,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL))
METAL_CONES = $(PYTHON) scripts/eco/cones.py --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	--lef $(SLICE_WORK_DIR)/abstract/spp_slice.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --vectors 65536 --seeds 2

.PHONY: metal-synth metal-cones
metal-synth: eco-source
	mkdir -p $(METAL_SYNTH_DIR)
	$(call synth_cmd,foglia_spp,$(TOP_SDC),$(METAL_SYNTH_DIR),$(METAL_SYNTH_FILES),spp_slice) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/results.rpt

# The released netlist differs from the new one exactly in the changed
# cones, and the changed layout's netlist in none
metal-cones:
	mkdir -p $(METAL_WORK)
	$(METAL_CONES) --released $(METAL_START)/6_final.v --new $(METAL_SYNTH_DIR)/synth.v \
		--expect flow/foglia_spp/metal_cones.txt | tee $(METAL_WORK)/cones_released.txt
	$(METAL_CONES) --released $(METAL_RESULTS)/6_final.v --new $(METAL_SYNTH_DIR)/synth.v --equal \
		| tee $(METAL_WORK)/cones_changed.txt

# Spares of the changed top: only those that the change names are taken,
# each keeps cell and place, and every other spare stays tied and open
METAL_USED = $(METAL_WORK)/spares_used.txt

.PHONY: metal-spares metal-spare-map
metal-spares:
	mkdir -p $(METAL_WORK)
	grep -o 'spare_c[0-9]*_[A-Za-z0-9]*_[0-9]*' $(METAL_CHANGES) | sort -u > $(METAL_USED)
	$(PYTHON) $(SPARE_CHECK) $(METAL_RESULTS)/6_final.def $(SPARE_TOP_ARGS) \
		--used $(METAL_USED) --reference $(METAL_START)/6_final.def | tee $(METAL_WORK)/spares.txt

# Cluster map of the changed top, with the spares taken
metal-spare-map: metal-spares
	$(PYTHON) $(SPARE_CHECK) $(METAL_RESULTS)/6_final.def $(SPARE_TOP_ARGS) \
		--used $(METAL_USED) --reference $(METAL_START)/6_final.def \
		--map $(METAL_WORK)/map_top.rst --title "foglia_spp, Release 1.4" > $(METAL_WORK)/map_top.log

# Masks that the change touches: the top cell's layers and via cells that
# differ between the released and the changed GDS
.PHONY: metal-masks
metal-masks:
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(METAL_START)/6_final.gds $(METAL_RESULTS)/6_final.gds \
		--boxes $(METAL_WORK)/gds_boxes.txt | tee $(METAL_WORK)/masks.txt

# The comparisons must refuse spoiled inputs: a cone list without one group
# and one with a group that does not change, a changed netlist whose NAND2
# spare reads stage_valid inverted, a changed layout with one new wire moved
# by three tracks, one routed without the clock rule's spacing, and a GDS
# with one shape of a standard cell removed
.PHONY: metal-bad
metal-bad:
	mkdir -p $(METAL_WORK)/bad
	grep -v '^u_registers.error_count' flow/foglia_spp/metal_cones.txt > $(METAL_WORK)/bad/cones.txt
	! $(METAL_CONES) --released $(METAL_START)/6_final.v --new $(METAL_SYNTH_DIR)/synth.v \
		--expect $(METAL_WORK)/bad/cones.txt > $(METAL_WORK)/bad/cones.log
	grep -q '^FAIL differs, not expected: u_registers.error_count' $(METAL_WORK)/bad/cones.log
	$(PYTHON) scripts/eco/spoil_wire.py $(METAL_WORK)/final.def eco_read_bit0 > $(METAL_WORK)/bad/final.def
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_final.tcl RUN_LOG_NAME_STEM=6_0_metal_check_bad $(METAL_WIRING) \
		METAL_CHECK_DEF=$(METAL_WORK)/bad/final.def METAL_PINS=$(METAL_WORK)/pins.txt \
		METAL_CHECK_PREFIX=$(METAL_WORK)/bad/changed
	! $(PYTHON) scripts/eco/metal_check.py --released $(METAL_WORK)/released --changed $(METAL_WORK)/bad/changed \
		--released-log $(METAL_LOGS)/6_0_metal_check_released.log --changed-log $(METAL_LOGS)/6_0_metal_check_bad.log \
		> $(METAL_WORK)/bad/check.log
	grep '^FAIL' $(METAL_WORK)/bad/check.log
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route_bad \
		METAL_SCRATCH_DEF=$(METAL_WORK)/scratch.def METAL_ROUTE_LIST=$(METAL_WORK)/route.txt \
		METAL_LAYERS=$(METAL_LAYERS) METAL_DRC_REPORT=$(METAL_WORK)/bad/scratch_drc.rpt \
		METAL_ROUTED_DEF=$(METAL_WORK)/bad/scratch_routed.def METAL_NDR_WIDEN=0
	$(PYTHON) scripts/eco/metal_routes.py splice --patched $(METAL_WORK)/patched.def \
		--routed $(METAL_WORK)/bad/scratch_routed.def --plan $(METAL_WORK)/plan.json --final-def $(METAL_WORK)/bad/final_ndr.def
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_final.tcl RUN_LOG_NAME_STEM=6_0_metal_check_ndr $(METAL_WIRING) \
		METAL_CHECK_DEF=$(METAL_WORK)/bad/final_ndr.def METAL_PINS=$(METAL_WORK)/pins.txt \
		METAL_CHECK_PREFIX=$(METAL_WORK)/bad/ndr
	! $(PYTHON) scripts/eco/metal_check.py --released $(METAL_WORK)/released --changed $(METAL_WORK)/bad/ndr \
		--released-log $(METAL_LOGS)/6_0_metal_check_released.log --changed-log $(METAL_LOGS)/6_0_metal_check_ndr.log \
		> $(METAL_WORK)/bad/ndr.log
	grep '^FAIL the change puts metal inside' $(METAL_WORK)/bad/ndr.log
	{ cat flow/foglia_spp/metal_cones.txt; echo 'u_registers.key_write_count*'; } > $(METAL_WORK)/bad/cones_extra.txt
	! $(METAL_CONES) --released $(METAL_START)/6_final.v --new $(METAL_SYNTH_DIR)/synth.v \
		--expect $(METAL_WORK)/bad/cones_extra.txt > $(METAL_WORK)/bad/cones_extra.log
	grep -q '^FAIL expected to differ, equal: u_registers.key_write_count' $(METAL_WORK)/bad/cones_extra.log
	$(PYTHON) scripts/eco/spoil_pin.py $(METAL_RESULTS)/6_final.v spare_c25_NAND2x1_0 A _08060_ > $(METAL_WORK)/bad/6_final.v
	! $(METAL_CONES) --released $(METAL_WORK)/bad/6_final.v --new $(METAL_SYNTH_DIR)/synth.v --equal \
		> $(METAL_WORK)/bad/cones_wrong.log
	grep -q '^FAIL [1-9][0-9]* points differ where none may' $(METAL_WORK)/bad/cones_wrong.log
	$(KLAYOUT_PYTHON) scripts/eco/spoil_gds.py $(METAL_RESULTS)/6_final.gds $(METAL_WORK)/bad/6_final.gds INVx1_ASAP7_75t_L
	! $(KLAYOUT_PYTHON) scripts/gds_layers.py $(METAL_START)/6_final.gds $(METAL_WORK)/bad/6_final.gds \
		> $(METAL_WORK)/bad/masks.log
	grep '^FAIL cell INVx1_ASAP7_75t_L' $(METAL_WORK)/bad/masks.log
	rm -f $(METAL_WORK)/bad/6_final.gds
	@echo "metal-bad: every spoiled input refused"

# Worst setup and hold paths through each taken spare's output
METAL_THROUGH := spare_c25_AND2x2_0/Y spare_c25_NAND2x1_0/Y spare_c26_OR2x2_0/Y

.PHONY: metal-paths
metal-paths:
	for corner in slow fast; do \
		$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/foglia_spp/metal_paths.tcl RUN_LOG_NAME_STEM=6_0_metal_paths_$$corner \
			METAL_CORNER=$$corner METAL_ODB=$(METAL_RESULTS)/6_final.odb METAL_SPEF=$(METAL_RESULTS)/6_final.spef \
			METAL_PINS_THROUGH="$(METAL_THROUGH)" > $(METAL_WORK)/paths_$$corner.txt || exit 1; \
	done
	grep -h "slack" $(METAL_WORK)/paths_slow.txt $(METAL_WORK)/paths_fast.txt

# Picture of the spine around the change, its nets highlighted (committed
# as doc/images/foglia_spp_rev1_change.png by this target). A script error
# leaves the GUI waiting, hence the time-out.
METAL_PICTURE_AREA ?= 150 160 205 182

.PHONY: metal-picture
metal-picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_ABSTRACT_DIR=$(SLICE_VIEWS) \
		PICTURE_DEF=$(METAL_RESULTS)/6_final.def PICTURE_PNG=$(METAL_WORK)/change.png \
		PICTURE_NETS="$$(awk '/^(cut|stub|whole) /{sub(":", "", $$2); print $$2}' $(METAL_WORK)/plan.txt)" \
		PICTURE_AREA="$(METAL_PICTURE_AREA)" timeout 600 openroad -gui -no_init flow/foglia_spp/picture_change.tcl \
		> $(METAL_WORK)/picture.log 2>&1
	mkdir -p doc/images
	convert $(METAL_WORK)/change.png -resize 1120x -strip -colors 128 doc/images/foglia_spp_rev1_change.png

# DRC windows that hold the change or lie beside it, and how many of them
# the sign-off run's draw and further draws on the changed GDS have checked
METAL_DIE := 302.928 270.54
METAL_DRC_SEEDS ?=

.PHONY: metal-windows metal-drc-listed
metal-windows: metal-masks
	$(PYTHON) scripts/eco/changed_windows.py $(METAL_WORK)/gds_boxes.txt --die $(METAL_DIE) \
		--out $(METAL_WORK)/drc_windows.txt

metal-drc-listed:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(METAL_SIGNOFF) \
		$(foreach seed,$(METAL_DRC_SEEDS),$(DRC_WORK)/foglia_spp_eco_seed$(seed)) --die $(METAL_DIE) \
		--listed $(METAL_WORK)/drc_windows.txt
