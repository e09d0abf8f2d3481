# Release 1.2: the atomic-length ECO on Release 1.1's routed slice
# Needs mk/spp_slice.mk and mk/foglia_spp.mk. Release 1.1's sources, scripts
# and databases stay as they are; the patch in eco/ is applied to a copy.

ECO_VARIANT := atomic
ECO_SOURCE := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SLICE_WORK := $(PROJECT_ROOT)/build/pnr/spp_slice
ECO_SLICE_START := $(ECO_SLICE_WORK)/results/asap7/spp_slice/base
ECO_SLICE_RESULTS := $(ECO_SLICE_WORK)/results/asap7/spp_slice/$(ECO_VARIANT)
ECO_SLICE_ABSTRACT := $(ECO_SLICE_WORK)/abstract_$(ECO_VARIANT)
ECO_NETS := $(ECO_SLICE_RESULTS)/atomic_nets.tcl

.PHONY: eco-source eco-synth eco-nets slice-eco slice-eco-abstract

# Patched copy of the RTL, model and bench
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SOURCE)"

# Nets of the routed slice that the ECO joins, found by their function
eco-nets: $(ECO_NETS)

$(ECO_NETS): $(ECO_SLICE_START)/6_final.v scripts/eco/atomic_nets.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco/atomic_nets.py --netlist $< \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

# The ECO is written as the fill stage of its own variant and finished there
# by the stock report and GDS merge, as the top's hold ECO is.
slice-eco: $(ECO_NETS)
	mkdir -p $(ECO_SLICE_RESULTS)
	rm -f $(ECO_SLICE_RESULTS)/6_*
	$(SLICE_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spp_slice/eco_atomic.tcl \
		RUN_LOG_NAME_STEM=6_0_atomic ECO_IN=$(ECO_SLICE_START)/6_final.odb \
		ECO_OUT=$(ECO_SLICE_RESULTS)/6_1_fill.odb ECO_NETS=$(ECO_NETS) \
		ECO_SDC=$(abspath $(SLICE_SDC)) $(SLICE_ECO_REPAIR)
	test -f $(ECO_SLICE_RESULTS)/6_1_fill.odb
	cp $(ECO_SLICE_START)/6_final.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	cp $(ECO_SLICE_START)/6_final.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	$(SLICE_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/flow/spp_slice/gds_pins.py \
		$(ECO_SLICE_RESULTS)/6_1_merged.gds $(ECO_SLICE_RESULTS)/6_final.gds

# Synthesis of the patched slice, the netlist that the ECO's equivalence
# checks start from
ECO_SYNTH_DIR := build/synth/spp_slice_eco
ECO_SLICE_FILES = $(addprefix $(ECO_SOURCE)/,$(COMMON_RTL) $(SLICE_RTL))

eco-synth: eco-source
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_cmd,spp_slice,$(SLICE_SDC),$(ECO_SYNTH_DIR),$(ECO_SLICE_FILES),) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/results.rpt

# The routed ECO netlist against the patched RTL, with scan held off
.PHONY: eco-equiv
eco-equiv:
	rm -f build/equiv/spp_slice_eco/passed
	EQUIV_SCAN=1 $(call equiv_cmd,spp_slice,$(ECO_SLICE_RESULTS)/6_final.v,$(ECO_SYNTH_DIR)/stages,build/equiv/spp_slice_eco,$(ECO_SLICE_FILES))
	touch build/equiv/spp_slice_eco/passed

# Views of the ECO slice for the top, each corner in a session of its own
slice-eco-abstract:
	for corner in slow fast typ; do \
		$(SLICE_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spp_slice/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner SDC_MODE=func \
			ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(ECO_SLICE_ABSTRACT) || exit 1; \
	done
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_ABSTRACT)/spp_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_ABSTRACT)/spp_slice.gds
	cp $(SLICE_SDC) $(ECO_SLICE_ABSTRACT)/spp_slice.sdc

# The top keeps Release 1.1's database (the hold ECO's variant) and is
# streamed again with the ECO slice's GDS.
ECO_TOP_WORK := $(PROJECT_ROOT)/build/pnr/foglia_spp
ECO_TOP_START := $(ECO_TOP_WORK)/results/asap7/foglia_spp/eco
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/foglia_spp/$(ECO_VARIANT)

.PHONY: top-eco-atomic
top-eco-atomic:
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/foglia_spp/$(ECO_VARIANT) \
		$(ECO_TOP_WORK)/reports/asap7/foglia_spp/$(ECO_VARIANT)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
		cp $(ECO_TOP_START)/$$file $(ECO_TOP_RESULTS)/$$file || exit 1; \
	done
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) SLICE_ABSTRACT=$(ECO_SLICE_ABSTRACT) \
		SLICE_GDS=$(ECO_SLICE_ABSTRACT)/spp_slice.gds do-gds
	test -s $(ECO_TOP_RESULTS)/6_final.gds

# The finder must refuse a netlist whose key-fault gate is removed
.PHONY: eco-nets-bad
eco-nets-bad: $(ECO_NETS)
	mkdir -p build/eco/bad
	fault=$$(sed -n 's/^set atomic_fault_net //p' $(ECO_NETS)); \
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"\n\s*\w+\s+\S+\s*\([^;]*\.Y\(" + re.escape(sys.argv[2]) + r"\)[^;]*;", "", text), end="")' \
		$(ECO_SLICE_START)/6_final.v $$fault > build/eco/bad/6_final.v
	! cmp -s $(ECO_SLICE_START)/6_final.v build/eco/bad/6_final.v
	! $(PYTHON) scripts/eco/atomic_nets.py --netlist build/eco/bad/6_final.v \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out build/eco/bad/atomic_nets.tcl \
		> build/eco/bad/atomic_nets.log 2>&1
	grep -q '^FAIL key fault: 0 nets match' build/eco/bad/atomic_nets.log
	@echo "eco-nets: a netlist without the key fault is refused"

# The top's layout is Release 1.1's: its DEF must equal the start byte for
# byte. This stands in for the sign-off command's frozen check, which refuses
# a start that equals the final layout.
TOP_FROZEN_DEF ?= $(ECO_TOP_RESULTS)/6_final.def

.PHONY: top-frozen top-frozen-bad
top-frozen:
	cmp $(ECO_TOP_START)/6_final.def $(TOP_FROZEN_DEF)
	@echo "top-frozen: $(TOP_FROZEN_DEF) is Release 1.1's top"

# It must refuse a copy with one cell moved by one site
top-frozen-bad:
	mkdir -p build/eco/bad
	awk '!moved && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( " $$(NF-4) + 54); moved = 1 } { print }' \
		$(ECO_TOP_RESULTS)/6_final.def > build/eco/bad/foglia_spp.def
	! $(MAKE) --no-print-directory top-frozen TOP_FROZEN_DEF=build/eco/bad/foglia_spp.def
	@echo "top-frozen: a DEF with one cell moved is refused"

# The new bench run on Release 1.1's RTL, with the patched model and bench:
# every case that the change decides must be missed there.
ECO_OLD_RTL := build/eco/release_1_1
ECO_OLD_LOG := $(ECO_OLD_RTL)/atomic_length.log

.PHONY: eco-cases-on-release-1-1
eco-cases-on-release-1-1:
	rm -rf $(ECO_OLD_RTL)
	mkdir -p $(ECO_OLD_RTL)
	cp -r rtl model tb $(ECO_OLD_RTL)/
	patch -d $(ECO_OLD_RTL) -p1 --no-backup-if-mismatch < eco/model.patch
	patch -d $(ECO_OLD_RTL) -p1 --no-backup-if-mismatch < eco/bench.patch
	! $(call sim_cmd,$(BENCH_TOP),$(addprefix $(ECO_OLD_RTL)/,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(BENCH_FILES)),+test=atomic_length +period_ns=1.25) \
		> $(ECO_OLD_LOG) 2>&1
	grep -m 3 'BENCH FAIL cycle' $(ECO_OLD_LOG)
	grep 'not seen on slice' $(ECO_OLD_LOG) | sed 's/ on slice [0-3]//' | sort | uniq -c
	grep 'cases on each of 4 slices' $(ECO_OLD_LOG)
