# Lock, lookup and match latencies inside the slices
# Needs tools/tools.mk for netsim_cmd, whose thread count is pinned.

LATENCY_DIR := build/latency
LATENCY_SOURCE ?= .
LATENCY_FILES := $(KIT_MODELS) $(sort $(wildcard $(LATENCY_SOURCE)/rtl/common/*.sv)) \
	$(sort $(wildcard $(LATENCY_SOURCE)/rtl/slice/*.sv)) $(sort $(wildcard $(LATENCY_SOURCE)/rtl/top/*.sv)) \
	scripts/latency/latency_tb.sv

.PHONY: latency latency-bad
latency:
	mkdir -p $(LATENCY_DIR)
	$(call netsim_cmd,latency_tb,$(LATENCY_FILES)) > $(LATENCY_DIR)/latency.log 2>&1 \
	  || { grep '^LATENCY' $(LATENCY_DIR)/latency.log; tail -n 5 $(LATENCY_DIR)/latency.log; exit 1; }
	grep '^LATENCY' $(LATENCY_DIR)/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log

# A lookup limit below the measured five cycles must fail the run.
latency-bad:
	mkdir -p $(LATENCY_DIR)
	! $(call netsim_cmd,latency_tb,$(LATENCY_FILES) +lookup_limit=3) > $(LATENCY_DIR)/latency_bad.log 2>&1
	grep -q '^LATENCY FAIL.*lookup took' $(LATENCY_DIR)/latency_bad.log
	@echo "latency: a lookup limit of 3 is refused"
