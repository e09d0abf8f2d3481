# Flat timing of the top with the slice's netlist in all four places
# Needs tools/tools.mk for PNR.

FLAT_STAGE ?= 6_final
FLAT_SLICE_STAGE ?= $(FLAT_STAGE)
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
FLAT_WORK := build/flat/$(FLAT_STAGE)
FLAT_SLICE_DB ?= build/pnr/spp_slice/results/asap7/spp_slice/base/$(FLAT_SLICE_STAGE).odb
# The top's routed database is the ECO variant's once it exists
FLAT_TOP_DB ?= $(firstword $(wildcard build/pnr/foglia_spp/results/asap7/foglia_spp/eco/$(FLAT_TOP_STAGE).odb) build/pnr/foglia_spp/results/asap7/foglia_spp/base/$(FLAT_TOP_STAGE).odb)
FLAT_SLICE_NETLIST ?= $(FLAT_WORK)/spp_slice.v
FLAT_TOP_NETLIST ?= $(FLAT_WORK)/foglia_spp.v
FLAT_SDC ?= constraints/foglia_spp.sdc
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
FLAT_VT ?= LVT SLVT
FLAT_TIMEOUT ?= 1800

# A routed level takes the sign-off run's extraction, in which CORNER stands
# for SS or FF. Any other stage gets parasitics estimated from its
# placement beside its netlist, one estimate serving both corners.
flat_spef = $(if $(filter 6_final,$(2)),build/signoff/$(1)_$(GRADE)/parasitics/CORNER.spef,$(FLAT_WORK)/$(1).spef)
FLAT_SLICE_SPEF ?= $(call flat_spef,spp_slice,$(FLAT_SLICE_STAGE))
FLAT_TOP_SPEF ?= $(call flat_spef,foglia_spp,$(FLAT_TOP_STAGE))

# Clocks are ideal until the top has its tree.
ifneq ($(filter 1_% 2_% 3_%,$(FLAT_TOP_STAGE)),)
FLAT_CLOCK_TREE ?= 0
else
FLAT_CLOCK_TREE ?= 1
endif

# Two threads for every flat session
build/flat/%: PNR_THREADS = 2
flat-timing flat-timing-bad: PNR_THREADS = 2

FLAT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLAT_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	FLAT_VT="$(FLAT_VT)"

# Netlists, and the estimated parasitics beside them
$(FLAT_WORK)/spp_slice.v: $(FLAT_SLICE_DB)
$(FLAT_WORK)/foglia_spp.v: $(FLAT_TOP_DB)
$(FLAT_WORK)/spp_slice.v $(FLAT_WORK)/foglia_spp.v: scripts/flat_timing/level.tcl
	mkdir -p $(@D)
	$(FLAT_ENV) FLAT_CORNER=slow FLAT_DB=$(filter %.odb,$^) FLAT_NETLIST=$@ \
		FLAT_SPEF=$(sort $(filter $(@:.v=.spef),$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF))) \
		$(PNR) -exit -no_init scripts/flat_timing/level.tcl > $(@:.v=_level.log) 2>&1 \
		|| { tail -n 20 $(@:.v=_level.log); exit 1; }

# One session: $(call flat_session,MODE,CORNER,TOP_NETLIST,REPORT)
flat_session = SDC_MODE=$(1) $(FLAT_ENV) FLAT_CORNER=$(2) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(3) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(4) \
	timeout $(FLAT_TIMEOUT) $(PNR) -exit -no_init scripts/flat_timing/run.tcl > $(4:.rpt=.log) 2>&1

# Each mode and corner in a session of its own, since a session with several
# corners mixes a generated clock's latencies.
.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	rm -f $(FLAT_WORK)/*.summary
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "flat timing: $$mode at $$corner"; \
			$(call flat_session,$$mode,$$corner,$(FLAT_TOP_NETLIST),$(FLAT_WORK)/$${mode}_$$corner.rpt) \
				|| tail -n 20 $(FLAT_WORK)/$${mode}_$$corner.log; \
		done; \
	done
	tclsh scripts/flat_timing/summary.tcl \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).rpt.summary)) \
		| tee $(FLAT_WORK)/summary.txt

# A chain of delay cells ahead of slice 0's in_valid must fail the path from
# the dispatcher into the slice's input register.
FLAT_BAD := $(FLAT_WORK)/bad
FLAT_SPOIL_PIN ?= u_slice_0/in_valid
FLAT_SPOIL_CELL ?= HB4xp67_ASAP7_75t_L
FLAT_SPOIL_CELLS ?= 16

$(FLAT_BAD)/foglia_spp.v: $(FLAT_TOP_DB) scripts/flat_timing/spoil.tcl FORCE
	mkdir -p $(@D)
	$(FLAT_ENV) FLAT_CORNER=slow FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPOIL_PIN=$(FLAT_SPOIL_PIN) \
		FLAT_SPOIL_CELL=$(FLAT_SPOIL_CELL) FLAT_SPOIL_CELLS=$(FLAT_SPOIL_CELLS) \
		$(PNR) -exit -no_init scripts/flat_timing/spoil.tcl > $(@D)/spoil.log 2>&1 \
		|| { tail -n 20 $(@D)/spoil.log; exit 1; }

flat-timing-bad: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_BAD)/foglia_spp.v
	rm -f $(FLAT_BAD)/*.summary
	$(call flat_session,func,slow,$(FLAT_BAD)/foglia_spp.v,$(FLAT_BAD)/func_slow.rpt) \
		|| { tail -n 20 $(FLAT_BAD)/func_slow.log; exit 1; }
	! tclsh scripts/flat_timing/summary.tcl $(FLAT_BAD)/func_slow.rpt.summary > $(FLAT_BAD)/summary.txt
	cat $(FLAT_BAD)/summary.txt
	grep -q '^func slow setup top_to_slice -[0-9.]* [^ ]* u_slice_0/' $(FLAT_BAD)/func_slow.rpt.summary
	sed -n '/^# top_to_slice setup/,/^# top_to_slice hold/p' $(FLAT_BAD)/func_slow.rpt | grep -q flat_spoil
	@echo "flat timing: the delayed slice input was caught"
