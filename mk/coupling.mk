# Timing with the extracted coupling counted at a Miller factor, on each level and flat
# Needs tools/tools.mk for PNR.

COUPLING_WORK := build/coupling
COUPLING_SLICE_DB ?= build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.odb
COUPLING_TOP_DB ?= build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.odb
COUPLING_SLICE_DEF ?= $(COUPLING_SLICE_DB:.odb=.def)
COUPLING_TOP_DEF ?= $(COUPLING_TOP_DB:.odb=.def)
COUPLING_VIEWS ?= build/pnr/spp_slice/abstract
COUPLING_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3

# The sign-off runs' extractions, in which CORNER stands for SS or FF, and the
# rules that they were extracted with
COUPLING_SLICE_SPEF ?= build/signoff/$(SLICE_SIGNOFF)/parasitics/CORNER.spef
COUPLING_TOP_SPEF ?= build/signoff/$(TOP_SIGNOFF)/parasitics/CORNER.spef
COUPLING_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
COUPLING_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Neighbours switching against the victim for setup, with it for hold
COUPLING_SETUP_FACTOR ?= 2
COUPLING_HOLD_FACTOR ?= 0
COUPLING_FACTOR_setup = $(COUPLING_SETUP_FACTOR)
COUPLING_FACTOR_hold = $(COUPLING_HOLD_FACTOR)

COUPLING_LEVELS ?= slice top flat
COUPLING_MODES ?= func shift capture
COUPLING_PATHS ?= 10
COUPLING_TIMEOUT ?= 1800

build/coupling/%: PNR_THREADS = 2
coupling coupling-bad: PNR_THREADS = 2

COUPLING_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLAT_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	FLAT_VT="LVT SLVT"

# Netlists of both levels
$(COUPLING_WORK)/netlists/spp_slice.v: $(COUPLING_SLICE_DB)
$(COUPLING_WORK)/netlists/foglia_spp.v: $(COUPLING_TOP_DB)
$(COUPLING_WORK)/netlists/spp_slice.v $(COUPLING_WORK)/netlists/foglia_spp.v: scripts/flat_timing/level.tcl
	mkdir -p $(@D)
	$(COUPLING_ENV) FLAT_CORNER=slow FLAT_DB=$(filter %.odb,$^) FLAT_NETLIST=$@ FLAT_SPEF= \
		$(PNR) -exit -no_init scripts/flat_timing/level.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -n 20 $(@:.v=.log); exit 1; }

# Band edges, the slice alone and the slice under the top's wires
COUPLING_BAND_INPUTS = $(COUPLING_SLICE_DEF) $(COUPLING_VIEWS)/spp_slice.lef \
	$(subst CORNER,SS,$(COUPLING_SLICE_SPEF)) scripts/coupling/band_edges.py
coupling_band = $(PYTHON) scripts/coupling/band_edges.py --tech-lef $(COUPLING_TECH_LEF) \
	--abstract $(COUPLING_VIEWS)/spp_slice.lef --slice-def $(COUPLING_SLICE_DEF) \
	--slice-spef $(subst CORNER,SS,$(COUPLING_SLICE_SPEF)) --rules $(COUPLING_RULES)

$(COUPLING_WORK)/band/slice/band_edges.json: $(COUPLING_BAND_INPUTS)
	mkdir -p $(@D)
	$(coupling_band) --out $(@D) > $(@D)/band_edges.log

$(COUPLING_WORK)/band/top/band_edges.json: $(COUPLING_BAND_INPUTS) $(COUPLING_TOP_DEF)
	mkdir -p $(@D)
	$(coupling_band) --top-def $(COUPLING_TOP_DEF) --out $(@D) > $(@D)/band_edges.log

$(COUPLING_WORK)/band/slice/slice_possible.caps: $(COUPLING_WORK)/band/slice/band_edges.json ;
$(foreach part,top $(COUPLING_SLICES),$(COUPLING_WORK)/band/top/$(part).caps) \
$(COUPLING_WORK)/band/top/bus_nets.txt: $(COUPLING_WORK)/band/top/band_edges.json ;

# Extractions with the coupling grounded at the factor of each side:
# $(call coupling_spef_rule,PART,CORNER,SIDE,SPEF,CAPS)
define coupling_spef_rule
$(COUPLING_WORK)/spef/$(1)_$(2)_$(3).spef: $(4) $(5) scripts/coupling/spef_coupling.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/coupling/spef_coupling.py --spef $(4) $(if $(5),--caps $(5)) \
		--factor $(COUPLING_FACTOR_$(3)) --out $$@ --summary $$(@:.spef=.json)
endef

$(foreach corner,SS FF,$(foreach side,setup hold, \
	$(eval $(call coupling_spef_rule,slice,$(corner),$(side),$(subst CORNER,$(corner),$(COUPLING_SLICE_SPEF)),$(COUPLING_WORK)/band/slice/slice_possible.caps)) \
	$(eval $(call coupling_spef_rule,top,$(corner),$(side),$(subst CORNER,$(corner),$(COUPLING_TOP_SPEF)),$(COUPLING_WORK)/band/top/top.caps)) \
	$(foreach slice,$(COUPLING_SLICES), \
		$(eval $(call coupling_spef_rule,$(slice),$(corner),$(side),$(subst CORNER,$(corner),$(COUPLING_SLICE_SPEF)),$(COUPLING_WORK)/band/top/$(slice).caps)))))
$(eval $(call coupling_spef_rule,plain,SS,setup,$(subst CORNER,SS,$(COUPLING_SLICE_SPEF)),))

# Parasitics of a level as extracted, and with coupling on one side:
# $(call coupling_spefs_LEVEL,CORNER[,SIDE])
coupling_spef = $(COUPLING_WORK)/spef/$(1)_$(2)_$(3).spef
coupling_spefs_slice = - $(if $(2),$(call coupling_spef,slice,$(1),$(2)),$(subst CORNER,$(1),$(COUPLING_SLICE_SPEF)))
coupling_spefs_top = - $(if $(2),$(call coupling_spef,top,$(1),$(2)),$(subst CORNER,$(1),$(COUPLING_TOP_SPEF)))
coupling_spefs_flat = $(call coupling_spefs_top,$(1),$(2)) \
	$(foreach slice,$(COUPLING_SLICES),$(slice) \
		$(if $(2),$(call coupling_spef,$(slice),$(1),$(2)),$(subst CORNER,$(1),$(COUPLING_SLICE_SPEF))))
# Late paths at the setup factor and early ones at the hold factor
coupling_split_slice = - $(call coupling_spef,slice,$(1),setup) $(call coupling_spef,slice,$(1),hold)
coupling_split_top = - $(call coupling_spef,top,$(1),setup) $(call coupling_spef,top,$(1),hold)
coupling_split_flat = $(call coupling_split_top,$(1)) \
	$(foreach slice,$(COUPLING_SLICES),$(slice) $(call coupling_spef,$(slice),$(1),setup) $(call coupling_spef,$(slice),$(1),hold))

COUPLING_NETLISTS_slice = $(COUPLING_WORK)/netlists/spp_slice.v
COUPLING_NETLISTS_top = $(COUPLING_WORK)/netlists/foglia_spp.v
COUPLING_NETLISTS_flat = $(COUPLING_NETLISTS_slice) $(COUPLING_NETLISTS_top)
COUPLING_DESIGN_slice = spp_slice
COUPLING_DESIGN_top = foglia_spp
COUPLING_DESIGN_flat = foglia_spp
COUPLING_SDC_slice = constraints/spp_slice.sdc
COUPLING_SDC_top = constraints/foglia_spp.sdc
COUPLING_SDC_flat = constraints/foglia_spp.sdc
# The top alone sees each slice through its Liberty view of the corner.
COUPLING_LIBS_top = $(COUPLING_VIEWS)/spp_slice_SESSION.lib
COUPLING_NETS_slice = $(COUPLING_WORK)/band/slice/slice_possible.caps
COUPLING_NETS_top = $(COUPLING_WORK)/band/top/bus_nets.txt
COUPLING_NETS_flat = $(COUPLING_NETS_top)
COUPLING_CAPS_slice = $(COUPLING_WORK)/band/slice/slice_possible.caps
COUPLING_CAPS_top = $(COUPLING_WORK)/band/top/top.caps
COUPLING_CAPS_flat = $(COUPLING_CAPS_top)

COUPLING_INPUTS_slice = $(COUPLING_NETLISTS_slice) $(COUPLING_NETS_slice) \
	$(foreach corner,SS FF,$(foreach side,setup hold,$(call coupling_spef,slice,$(corner),$(side))))
COUPLING_INPUTS_top = $(COUPLING_NETLISTS_top) $(COUPLING_NETS_top) \
	$(foreach corner,SS FF,$(foreach side,setup hold,$(call coupling_spef,top,$(corner),$(side))))
COUPLING_INPUTS_flat = $(COUPLING_INPUTS_top) $(COUPLING_NETLISTS_slice) \
	$(foreach slice,$(COUPLING_SLICES),$(foreach corner,SS FF,$(foreach side,setup hold,$(call coupling_spef,$(slice),$(corner),$(side)))))

coupling_corner = $(if $(filter slow,$(1)),SS,FF)
coupling_check = $(if $(filter slow,$(1)),setup,hold)

# One session: $(call coupling_session,LEVEL,MODE,CORNER,SPEFS,SPLIT,REPORT)
coupling_session = SDC_MODE=$(2) $(COUPLING_ENV) COUPLING_LEVEL=$(1) COUPLING_CORNER=$(3) \
	COUPLING_CHECK=$(call coupling_check,$(3)) \
	COUPLING_EXTRA_LIBS="$(subst SESSION,$(3),$(COUPLING_LIBS_$(1)))" \
	COUPLING_NETLISTS="$(COUPLING_NETLISTS_$(1))" COUPLING_DESIGN=$(COUPLING_DESIGN_$(1)) \
	COUPLING_SDC=$(COUPLING_SDC_$(1)) COUPLING_NETS=$(COUPLING_NETS_$(1)) COUPLING_PATHS=$(COUPLING_PATHS) \
	COUPLING_PROBE_NET="$$(sort -k 2 -g -r $(COUPLING_CAPS_$(1)) | head -n 1 | cut -d ' ' -f 1)" \
	COUPLING_SPEF_BASE="$(call coupling_spefs_$(1),$(call coupling_corner,$(3)))" \
	COUPLING_SPEF_COUPLED="$(strip $(4))" COUPLING_SPEF_SPLIT="$(strip $(5))" COUPLING_REPORT=$(strip $(6)) \
	timeout $(COUPLING_TIMEOUT) $(PNR) -exit -no_init scripts/coupling/timing.tcl > $(patsubst %.rpt,%.log,$(strip $(6))) 2>&1

define coupling_newline


endef

# The timer's own coupling factor must move the slice as the rewritten
# extraction does, at both sides.
COUPLING_FACTOR_CHECK = $(COUPLING_WORK)/factor_check
coupling_factor_check = SDC_MODE=func $(COUPLING_ENV) COUPLING_CORNER=$(1) COUPLING_CHECK=$(2) \
	COUPLING_FACTOR=$(COUPLING_FACTOR_$(2)) COUPLING_NETLIST=$(COUPLING_NETLISTS_slice) \
	COUPLING_SDC=$(COUPLING_SDC_slice) COUPLING_PROBE_NET=$(COUPLING_PROBE_NET) \
	COUPLING_SPEF=$(subst CORNER,$(call coupling_corner,$(1)),$(COUPLING_SLICE_SPEF)) \
	COUPLING_SPEF_REWRITTEN=$(3) COUPLING_REPORT=$(COUPLING_FACTOR_CHECK)/$(1).txt \
	$(PNR) -exit -no_init scripts/coupling/factor_check.tcl > $(COUPLING_FACTOR_CHECK)/$(1).log 2>&1
COUPLING_PROBE_NET ?= in_data[0]

.PHONY: coupling coupling-bad
coupling: $(sort $(foreach level,$(COUPLING_LEVELS),$(COUPLING_INPUTS_$(level)))) \
		$(call coupling_spef,plain,SS,setup)
	mkdir -p $(COUPLING_FACTOR_CHECK) $(foreach level,$(COUPLING_LEVELS),$(COUPLING_WORK)/$(level))
	$(call coupling_factor_check,slow,setup,$(call coupling_spef,plain,SS,setup)) \
		|| { tail -n 20 $(COUPLING_FACTOR_CHECK)/slow.log; exit 1; }
	$(call coupling_factor_check,fast,hold,$(call coupling_spef,slice,FF,hold)) \
		|| { tail -n 20 $(COUPLING_FACTOR_CHECK)/fast.log; exit 1; }
	cat $(COUPLING_FACTOR_CHECK)/slow.txt $(COUPLING_FACTOR_CHECK)/fast.txt
	grep -qx PASS $(COUPLING_FACTOR_CHECK)/slow.txt
	grep -qx PASS $(COUPLING_FACTOR_CHECK)/fast.txt
	rm -f $(foreach level,$(COUPLING_LEVELS),$(COUPLING_WORK)/$(level)/*.summary)
	$(foreach level,$(COUPLING_LEVELS),$(foreach mode,$(COUPLING_MODES),$(foreach corner,slow fast, \
		echo "coupling: $(level) $(mode) at $(corner)"$(coupling_newline) \
		$(call coupling_session,$(level),$(mode),$(corner), \
			$(call coupling_spefs_$(level),$(call coupling_corner,$(corner)),$(call coupling_check,$(corner))), \
			$(call coupling_split_$(level),$(call coupling_corner,$(corner))), \
			$(COUPLING_WORK)/$(level)/$(mode)_$(corner).rpt) \
			|| tail -n 20 $(COUPLING_WORK)/$(level)/$(mode)_$(corner).log$(coupling_newline))))
	$(PYTHON) scripts/coupling/summary.py \
		$(foreach level,$(COUPLING_LEVELS),$(foreach mode,$(COUPLING_MODES),$(foreach corner,slow fast, \
			$(COUPLING_WORK)/$(level)/$(mode)_$(corner).rpt.summary))) \
		| tee $(COUPLING_WORK)/summary.txt

# A factor of 6 on the slice's setup side must leave negative slack, and a
# session without its extraction must fail.
COUPLING_BAD := $(COUPLING_WORK)/bad
COUPLING_BAD_FACTOR ?= 6

$(COUPLING_BAD)/slice_SS_setup.spef: $(subst CORNER,SS,$(COUPLING_SLICE_SPEF)) $(COUPLING_CAPS_slice) \
		scripts/coupling/spef_coupling.py
	mkdir -p $(@D)
	$(PYTHON) scripts/coupling/spef_coupling.py --spef $< --caps $(COUPLING_CAPS_slice) \
		--factor $(COUPLING_BAD_FACTOR) --out $@ --summary $(@:.spef=.json)

coupling-bad: $(COUPLING_INPUTS_slice) $(COUPLING_BAD)/slice_SS_setup.spef
	rm -f $(COUPLING_BAD)/*.summary
	$(call coupling_session,slice,func,slow,- $(COUPLING_BAD)/slice_SS_setup.spef,,$(COUPLING_BAD)/func_slow.rpt) \
		|| { tail -n 20 $(COUPLING_BAD)/func_slow.log; exit 1; }
	! $(PYTHON) scripts/coupling/summary.py $(COUPLING_BAD)/func_slow.rpt.summary > $(COUPLING_BAD)/summary.txt
	cat $(COUPLING_BAD)/summary.txt
	grep -q '^worst slice func slow setup [0-9.]* -[0-9.]* ' $(COUPLING_BAD)/func_slow.rpt.summary
	! $(call coupling_session,slice,func,slow,- $(COUPLING_BAD)/missing.spef,,$(COUPLING_BAD)/missing.rpt)
	! $(PYTHON) scripts/coupling/summary.py $(COUPLING_BAD)/missing.rpt.summary
	@echo "coupling: the factor of $(COUPLING_BAD_FACTOR) and the missing extraction were caught"
