# Release 1.4's change of the register unit, on a patched copy of Release 1.3's sources

ECO_SOURCE := build/eco/source
ECO_SOURCE_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_DESIGN := designs/foglia_spp_eco.json
ECO_SIM_DIR := build/eco/sim
ECO_SIM_FILES = $(addprefix $(ECO_SOURCE)/,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(BENCH_FILES))

.PHONY: eco-source eco-sim eco-cases-on-release-1-3

# Patched copy of the RTL, model and bench
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_SOURCE_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	@echo "eco-source: $(ECO_SOURCE_PATCHES) applied in $(ECO_SOURCE)"

# Every run of the change's bench list on the patched copy
eco-sim: eco-source
	rm -rf $(ECO_SIM_DIR)
	mkdir -p $(ECO_SIM_DIR)
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  if $(call sim_cmd,$(BENCH_TOP),$(ECO_SIM_FILES),$$plusargs +period_ns=1.25) \
	       > $(ECO_SIM_DIR)/$$name.log 2>&1 && tail -n 1 $(ECO_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' $(ECO_SIM_DIR)/$$name.log || tail -n 1 $(ECO_SIM_DIR)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done < <($(PYTHON) scripts/bench_runs.py $(ECO_DESIGN)); \
	exit $$failed

# The registers run, which holds the new cases, on Release 1.3's RTL with the
# patched model and bench: every
# case that the change decides must be missed there.
ECO_OLD_RTL := build/eco/release_1_3
ECO_OLD_LOG := $(ECO_OLD_RTL)/registers.log

eco-cases-on-release-1-3:
	rm -rf $(ECO_OLD_RTL)
	mkdir -p $(ECO_OLD_RTL)
	cp -r rtl model tb $(ECO_OLD_RTL)/
	patch -d $(ECO_OLD_RTL) -p1 --no-backup-if-mismatch --batch < eco/model.patch
	patch -d $(ECO_OLD_RTL) -p1 --no-backup-if-mismatch --batch < eco/bench.patch
	! $(call sim_cmd,$(BENCH_TOP),$(addprefix $(ECO_OLD_RTL)/,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(BENCH_FILES)),+test=registers +period_ns=1.25) \
		> $(ECO_OLD_LOG) 2>&1
	grep -m 3 'BENCH FAIL cycle' $(ECO_OLD_LOG)
	grep ': missed' $(ECO_OLD_LOG)
	grep 'orphan_key: .* cases, [1-9][0-9]* missed' $(ECO_OLD_LOG)
