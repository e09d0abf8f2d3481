# Spare-cell clusters of both final layouts (scripts/spares/check_spares.py)

SPARE_WORK := $(PROJECT_ROOT)/build/spares
SPARE_CHECK := $(PROJECT_ROOT)/scripts/spares/check_spares.py
SPARE_SPOIL := $(PROJECT_ROOT)/scripts/spares/spoil_def.py
SPARE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS := $(foreach vt,L R SL,--lef $(SPARE_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SPARE_SLICE_PLACED_DEF ?= $(PROJECT_ROOT)/build/pnr/spp_slice/results/asap7/spp_slice/base/3_place.def
SPARE_SLICE_DEF ?= $(PROJECT_ROOT)/build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.def
SPARE_TOP_DEF ?= $(PROJECT_ROOT)/build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.def
SPARE_TOP_SLICE_LEF ?= $(PROJECT_ROOT)/build/pnr/foglia_spp/slice_views/spp_slice.lef

# Cluster count of each level from its grid setting
spare_setting = $(shell sed -n 's/^export $(2) = //p' $(PROJECT_ROOT)/flow/$(1)/config.mk)
spare_clusters = $$(( $(word 1,$(call spare_setting,$(1),SPARE_GRID)) * $(word 2,$(call spare_setting,$(1),SPARE_GRID)) ))

# The top's timer cluster holds two more flops, on the timer clock.
SPARE_TIMER_FLOPS := 2

SPARE_SLICE_ARGS = $(SPARE_CELL_LEFS) --lef $(SPARE_KIT_LEF)/fakeram_256x64.lef \
	--clusters $(call spare_clusters,spp_slice)
SPARE_TOP_ARGS = $(SPARE_CELL_LEFS) --lef $(SPARE_KIT_LEF)/fakeram_256x128.lef \
	--lef $(SPARE_TOP_SLICE_LEF) --clusters $(call spare_clusters,foglia_spp) \
	--timer-clock $(call spare_setting,foglia_spp,SPARE_TIMER_CLOCK) --timer-flops $(SPARE_TIMER_FLOPS)

.PHONY: spare-cells spare-cells-placed spare-cells-bad

# Both levels are checked even when the first fails.
spare-cells:
	status=0; \
	echo "spp_slice: $(SPARE_SLICE_DEF)"; \
	$(PYTHON) $(SPARE_CHECK) $(SPARE_SLICE_DEF) $(SPARE_SLICE_ARGS) || status=1; \
	echo "foglia_spp: $(SPARE_TOP_DEF)"; \
	$(PYTHON) $(SPARE_CHECK) $(SPARE_TOP_DEF) $(SPARE_TOP_ARGS) || status=1; \
	exit $$status

# The placed slice, before its clock tree, so that coverage and share are
# known ahead of routing
spare-cells-placed:
	$(PYTHON) $(SPARE_CHECK) $(SPARE_SLICE_PLACED_DEF) $(SPARE_SLICE_ARGS) --placed

# Each spoiled copy of SPARE_BAD_DEF must be refused on its own FAIL line:
# $(call spare_bad_case,NAME,SPOIL OPTION,START OF THE FAIL LINE)
SPARE_BAD_DEF ?= $(SPARE_SLICE_DEF)
SPARE_BAD_ARGS ?= $(SPARE_SLICE_ARGS)

define spare_bad_case
	$(PYTHON) $(SPARE_SPOIL) $(SPARE_BAD_DEF) $(SPARE_WORK)/$(1).def $(2)
	! $(PYTHON) $(SPARE_CHECK) $(SPARE_WORK)/$(1).def $(SPARE_BAD_ARGS) > $(SPARE_WORK)/$(1).log
	grep "^FAIL" $(SPARE_WORK)/$(1).log
	grep -q "^FAIL $(3)" $(SPARE_WORK)/$(1).log
	rm -f $(SPARE_WORK)/$(1).def
endef

# The share case removes clusters from the last one on until the spares are
# under 2% of the placed cells.
spare-cells-bad:
	mkdir -p $(SPARE_WORK)
	$(call spare_bad_case,no_cluster,--remove-cluster c00,clusters complete: .*c00 missing)
	$(call spare_bad_case,open_input,--open-input,spare inputs tied: 1 not on a tie net)
	$(call spare_bad_case,share_below,--share-below,share: .* placed standard cells (at least 2%))
	$(call spare_bad_case,design_tie,--design-tie,spare inputs on own ties: 1 on a tie other than)
	$(call spare_bad_case,overload_tie,--overload-tie,spare tie loads: 1 ties with more than 8 loads)
	$(call spare_bad_case,unfixed,--unfix,spares fixed: 1 of)
	@echo "spare-cells-bad: every spoiled layout refused"

# The same cases on the placed slice, for CI
.PHONY: spare-cells-placed-bad
spare-cells-placed-bad:
	$(MAKE) spare-cells-bad SPARE_BAD_DEF=$(SPARE_SLICE_PLACED_DEF) SPARE_BAD_ARGS='$(SPARE_SLICE_ARGS) --placed'
