# Age of ts_now and handshake time across the timestamp crossing, at the core period of each grade
# Needs tools/tools.mk for sim_cmd.

TIMESTAMP_DIR := build/timestamp
TIMESTAMP_BAD_DIR := $(TIMESTAMP_DIR)/bad
TIMESTAMP_FAULT := tests/faults/ts_sync_three_stages.patch

# One run: $(call timestamp_run,SOURCE,PERIOD_NS,AGE_NS,READ_NS,HANDSHAKE_NS,LOG)
timestamp_files = $(1)/rtl/common/spp_sync.sv $(1)/rtl/common/spp_clock_gate.sv $(1)/rtl/top/spp_timestamp_sync.sv \
	tests/timestamp/timestamp_age_tb.sv
timestamp_run = $(call sim_cmd,timestamp_age_tb,$(call timestamp_files,$(1)), \
	+period_ns=$(2) +age_limit_ns=$(3) +read_limit_ns=$(4) +handshake_limit_ns=$(5)) > $(TIMESTAMP_DIR)/$(6).log 2>&1

# Limits of the specification: 9T + 12t, four cycles more through a read,
# and 8T + 8t for a handshake
.PHONY: timestamp-age timestamp-age-bad
timestamp-age:
	mkdir -p $(TIMESTAMP_DIR)
	$(call timestamp_run,.,1.0,69.6,73.6,59.2,age_1000) || { tail -n 12 $(TIMESTAMP_DIR)/age_1000.log; exit 1; }
	tail -n 1 $(TIMESTAMP_DIR)/age_1000.log
	tail -n 1 $(TIMESTAMP_DIR)/age_1000.log | grep -q '^TIMESTAMP PASS'
	$(call timestamp_run,.,1.25,72.6,77.6,61.2,age_800) || { tail -n 12 $(TIMESTAMP_DIR)/age_800.log; exit 1; }
	tail -n 1 $(TIMESTAMP_DIR)/age_800.log
	tail -n 1 $(TIMESTAMP_DIR)/age_800.log | grep -q '^TIMESTAMP PASS'

# One more synchronizer stage must break the 1.0 GHz grade's handshake limit.
timestamp-age-bad:
	rm -rf $(TIMESTAMP_BAD_DIR)
	mkdir -p $(TIMESTAMP_BAD_DIR)
	cp -r rtl $(TIMESTAMP_BAD_DIR)/
	patch -s -p1 -d $(TIMESTAMP_BAD_DIR) < $(TIMESTAMP_FAULT)
	! $(call timestamp_run,$(TIMESTAMP_BAD_DIR),1.0,69.6,73.6,59.2,bad_1000)
	tail -n 1 $(TIMESTAMP_DIR)/bad_1000.log
	tail -n 1 $(TIMESTAMP_DIR)/bad_1000.log | grep -q '^TIMESTAMP FAIL .* [1-9][0-9]* handshake)'
	@echo "timestamp: a third synchronizer stage is refused at 1.0 ns"
