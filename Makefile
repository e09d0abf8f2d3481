# Foglia-SPP build

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
BENCH_FILES := model/spp_ref_model.sv tb/foglia_spp_tb.sv
BENCH_TOP := foglia_spp_tb

SLICE_SDC := constraints/spp_slice.sdc
TOP_SDC := constraints/foglia_spp.sdc

SLICE_SYNTH_DIR := build/synth/spp_slice
TOP_SYNTH_DIR := build/synth/foglia_spp
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/synth.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/synth.v

.PHONY: all FORCE
all: synth slice top

FORCE:

# Lint
.PHONY: lint
lint:
	mkdir -p build/ci/lint
	$(call lint_cmd,spp_slice,$(COMMON_RTL) $(SLICE_RTL)) > build/ci/lint/spp_slice.log 2>&1 \
	  || { tail -n 20 build/ci/lint/spp_slice.log; exit 1; }
	$(call lint_cmd,foglia_spp,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)) > build/ci/lint/foglia_spp.log 2>&1 \
	  || { tail -n 20 build/ci/lint/foglia_spp.log; exit 1; }
	@echo "lint: both levels clean"

# The lint rules must refuse an asynchronous reset.
.PHONY: lint-bad
lint-bad:
	mkdir -p build/ci/lint
	! $(call lint_cmd,lint_async_reset,tests/cases/lint_async_reset.sv) > build/ci/lint/bad.log 2>&1
	grep -q 'ERROR' build/ci/lint/bad.log
	@echo "lint: asynchronous reset refused"

# The project's test command: lint, then every bench run in the simulator
.PHONY: test
test: lint sim

# Simulation, every run of the bench
.PHONY: sim
sim:
	mkdir -p build/ci/sim
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  if $(call sim_cmd,$(BENCH_TOP),$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(BENCH_FILES),$$plusargs) \
	       > build/ci/sim/$$name.log 2>&1 && tail -n 1 build/ci/sim/$$name.log | grep -q '^BENCH PASS'; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' build/ci/sim/$$name.log || tail -n 1 build/ci/sim/$$name.log)"; \
	    failed=1; \
	  fi; \
	done < <($(PYTHON) scripts/bench_runs.py design.json); \
	exit $$failed

# Synthesis, the slice alone and the top with the slice as a box
.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_SDC) $(COMMON_RTL) $(SLICE_RTL)

$(SLICE_NETLIST): $(SLICE_SYNTH_DIR)/inputs.sha
	$(call synth_cmd,spp_slice,$(SLICE_SDC),$(SLICE_SYNTH_DIR),$(COMMON_RTL) $(SLICE_RTL),) \
	  > $(SLICE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SLICE_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SLICE_SYNTH_DIR)/results.rpt

$(TOP_SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SDC) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha
	$(call synth_cmd,foglia_spp,$(TOP_SDC),$(TOP_SYNTH_DIR),$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL),spp_slice) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(TOP_SYNTH_DIR)/results.rpt

# Speed grade: the sign-off configurations of the 1.0 GHz grade
GRADE := 1000
SLICE_SIGNOFF := spp_slice_$(GRADE)
TOP_SIGNOFF := foglia_spp_$(GRADE)

# Physical flows, from mk/spp_slice.mk and mk/foglia_spp.mk
.PHONY: slice slice-place top
slice: $(SLICE_NETLIST)
	$(MAKE) slice-abstract
slice-place: $(SLICE_NETLIST)
top: $(TOP_NETLIST) slice
	$(MAKE) top-final top-eco

-include mk/*.mk

# Slice after global placement, with its scan chains stitched
SLICE_PLACED_DIR ?= build/pnr/spp_slice/results/asap7/spp_slice/base
SLICE_PLACED_DEF ?= $(SLICE_PLACED_DIR)/3_place.def
SLICE_PLACED_NETLIST := build/equiv/spp_slice_placed.v

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED_DIR)/3_place.odb
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR) -exit -no_init scripts/placed_netlist.tcl > $(@D)/spp_slice_placed.log 2>&1 \
	  || { tail -n 20 $(@D)/spp_slice_placed.log; exit 1; }

# Equivalence of the slice with its RTL
.PHONY: equiv equiv-placed
equiv: build/equiv/spp_slice/passed
equiv-placed: build/equiv/spp_slice_placed/passed

build/equiv/spp_slice/inputs.sha: FORCE $(SLICE_NETLIST)
	@$(STAMP) $@ $(EQUIV_SCRIPT) $(SLICE_NETLIST) $(COMMON_RTL) $(SLICE_RTL)

build/equiv/spp_slice/passed: build/equiv/spp_slice/inputs.sha $(SLICE_NETLIST)
	rm -f $@
	$(call equiv_cmd,spp_slice,$(SLICE_NETLIST),$(SLICE_SYNTH_DIR)/stages,build/equiv/spp_slice,$(COMMON_RTL) $(SLICE_RTL))
	touch $@

build/equiv/spp_slice_placed/inputs.sha: FORCE $(SLICE_PLACED_NETLIST)
	@$(STAMP) $@ $(EQUIV_SCRIPT) $(SLICE_PLACED_NETLIST) $(COMMON_RTL) $(SLICE_RTL)

build/equiv/spp_slice_placed/passed: build/equiv/spp_slice_placed/inputs.sha
	rm -f $@
	EQUIV_SCAN=1 $(call equiv_cmd,spp_slice,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH_DIR)/stages,build/equiv/spp_slice_placed,$(COMMON_RTL) $(SLICE_RTL))
	touch $@

# Share of SLVT cells, at most 32%
.PHONY: vt-share
vt-share:
	$(PYTHON) scripts/vt_share.py $(SLICE_PLACED_DEF)
	$(PYTHON) scripts/vt_share.py $(TOP_NETLIST)

# Sign-off checks of the sources
.PHONY: check-design
check-design:
	signoff run signoff/$(SLICE_SIGNOFF).toml --only lock,design,bench --out build/ci/$(SLICE_SIGNOFF)-bench
	signoff run signoff/$(TOP_SIGNOFF).toml --only lock,design,bench,mutants --out build/ci/$(TOP_SIGNOFF)-bench

# Constraints and taps before routing
.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: slice-place
	signoff run signoff/$(SLICE_SIGNOFF).toml --early $(SLICE_PLACED_DEF) --out build/signoff-early/$(SLICE_SIGNOFF)

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP_NETLIST) --out build/signoff-early/$(TOP_SIGNOFF)

# Continuous integration
.PHONY: ci
ci:
	.ci/run

# Small layout pictures for the README and documents, from the routed
# databases. The committed copies in doc/images were made by this target.
.PHONY: images
images:
	$(MAKE) slice-image-routed
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_ABSTRACT_DIR=$(abspath build/pnr/foglia_spp/slice_views) \
		PICTURE_DEF=$(abspath build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.def) \
		PICTURE_PNG=$(abspath build/pnr/foglia_spp/top_routed.png) \
		openroad -exit -no_init flow/foglia_spp/picture.tcl
	mkdir -p doc/images
	convert build/pnr/spp_slice/slice_routed.png -resize 560x -strip -colors 64 doc/images/spp_slice_routed.png
	convert build/pnr/foglia_spp/top_routed.png -resize 560x -strip -colors 64 doc/images/foglia_spp_routed.png

# SLVT share of the routed levels
VT_SLICE_DEF ?= build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.def
VT_TOP_DEF ?= build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.def

.PHONY: vt-share-final
vt-share-final:
	$(PYTHON) scripts/vt_share.py $(VT_SLICE_DEF)
	$(PYTHON) scripts/vt_share.py $(VT_TOP_DEF)

# Every level from the sources to GDS, the top's hold ECO included, then the
# sign-off command on each level, slice first, and the project's own checks.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs.
SIGNOFF_FLAGS ?=
OWN_CHECKS = slice-clock-report top-clock-report scan-shift reset-xcheck flat-timing latency hold-cells \
	vt-share-final coupling over-block-nets ir-maps spare-cells

.PHONY: signoff own-checks
# The own checks run with -k, so that one miss does not hide the others;
# make still fails if any of them does. A failing top run does not stop
# them; its status is kept.
signoff:
	$(MAKE) synth
	$(MAKE) slice-abstract
	$(MAKE) top-final top-eco
	signoff run signoff/$(SLICE_SIGNOFF).toml $(SIGNOFF_FLAGS)
	status=0; \
	signoff run signoff/$(TOP_SIGNOFF).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS)
