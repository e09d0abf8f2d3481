# Netlist checks: scan shift through every chain, control outputs known after reset
# Needs tools/tools.mk for PNR_EXE, cell_models_cmd and netsim_cmd.

NETCHECK_DIR := build/netcheck
NETCHECK_PNR := build/pnr
NETCHECK_SCRIPTS := scripts/scan_shift
NETCHECK_XPROP := scripts/xprop
NETCHECK_PNR_THREADS := 2
NETCHECK_TIMEOUT := 300

# The latest database of each level, routed where it exists
NETCHECK_VARIANT ?= eco
netcheck_database = $(firstword $(wildcard $(NETCHECK_PNR)/$(1)/results/asap7/$(1)/$(NETCHECK_VARIANT)/6_final.odb \
	$(foreach stage,6_final 5_2_route 4_cts 3_place,$(NETCHECK_PNR)/$(1)/results/asap7/$(1)/base/$(stage).odb)))

# Cell models
# The Liberty functions of both Vt flavours are used, because the kit's own
# Verilog covers RVT only. The clock gate has no function there, so its model
# and the SRAM models come from tb/models.
NETCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETCHECK_LIBS := $(foreach vt,LVT SLVT,\
	$(NETCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(NETCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(NETCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(NETCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(NETCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
NETCHECK_CELLS := $(NETCHECK_DIR)/models/cells.v
NETCHECK_MODELS := $(NETCHECK_CELLS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
	tb/models/fakeram_256x128.v

NETCHECK_SLICE := $(NETCHECK_DIR)/netlist/spp_slice.v
NETCHECK_TOP := $(NETCHECK_DIR)/netlist/foglia_spp.v

.PHONY: netcheck-tools netcheck-netlists scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

netcheck-tools:
	@test -n '$(value cell_models_cmd)' -a -n '$(value netsim_cmd)' \
	  || { echo "tools/tools.mk defines no cell_models_cmd or netsim_cmd"; exit 1; }

$(NETCHECK_CELLS): $(NETCHECK_LIBS) | netcheck-tools
	mkdir -p $(@D)
	$(call cell_models_cmd,$@,$(NETCHECK_LIBS)) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

# Netlists
# Both are written afresh on every run, because the layout flows rewrite
# their databases in place.
netcheck-netlists: netcheck-tools $(NETCHECK_CELLS)
	mkdir -p $(NETCHECK_DIR)/netlist
	@for level in spp_slice foglia_spp; do \
	  case $$level in \
	    spp_slice) database='$(call netcheck_database,spp_slice)';; \
	    foglia_spp) database='$(call netcheck_database,foglia_spp)';; \
	  esac; \
	  if [ -z "$$database" ]; then echo "$$level: no placed database in $(NETCHECK_PNR)/$$level"; exit 1; fi; \
	  echo "$$level: $$database"; \
	  ODB_FILE=$$database NETLIST_FILE=$(NETCHECK_DIR)/netlist/$$level.v \
	    $(PNR_EXE) -threads $(NETCHECK_PNR_THREADS) -exit -no_init $(NETCHECK_SCRIPTS)/write_netlist.tcl \
	    > $(NETCHECK_DIR)/netlist/$$level.log 2>&1 \
	    || { tail -n 20 $(NETCHECK_DIR)/netlist/$$level.log; exit 1; }; \
	done

# Scan shift
# $(call netcheck_trace,LEVEL,NETLISTS,OUT_DIR)
# $(call netcheck_shift,LEVEL,NETLISTS,DEFINES,CHAIN_DIR,OUT_DIR)
netcheck_trace = $(PYTHON) $(NETCHECK_SCRIPTS)/trace_chains.py --top $(1) \
	--netlist $(2) $(foreach file,$(NETCHECK_MODELS),--models $(file)) \
	--include $(3)/chains.svh --report $(3)/chains.rpt > $(3)/trace.log 2>&1
netcheck_shift = timeout $(NETCHECK_TIMEOUT) $(call netsim_cmd,scan_shift_tb,$(3) +incdir+$(4) $(NETCHECK_SCRIPTS)/scan_shift_tb.sv \
	$(NETCHECK_MODELS) $(2)) > $(5)/shift.log 2>&1

scan-shift: netcheck-netlists
	@mkdir -p $(NETCHECK_DIR)/scan/spp_slice $(NETCHECK_DIR)/scan/foglia_spp
	@start=$$(date +%s); failed=0; \
	for level in spp_slice foglia_spp; do \
	  out=$(NETCHECK_DIR)/scan/$$level; \
	  if [ $$level = spp_slice ]; then \
	    netlists="$(NETCHECK_SLICE)"; defines=+define+SLICE_LEVEL; \
	  else \
	    netlists="$(NETCHECK_SLICE) $(NETCHECK_TOP)"; defines=; \
	  fi; \
	  if ! $(call netcheck_trace,$$level,$$netlists,$$out); then \
	    grep -m 5 ERROR $$out/trace.log || tail -n 5 $$out/trace.log; echo "FAIL scan-shift $$level: chains do not trace"; failed=1; continue; \
	  fi; \
	  tail -n 1 $$out/chains.rpt; \
	  if $(call netcheck_shift,$$level,$$netlists,$$defines,$$out,$$out) \
	       && grep -q '^SCAN SHIFT PASS' $$out/shift.log; then \
	    echo "PASS scan-shift $$level: $$(grep '^SCAN SHIFT' $$out/shift.log)"; \
	  else \
	    grep -m 5 'mismatch at\|FAIL' $$out/shift.log || tail -n 5 $$out/shift.log; \
	    echo "FAIL scan-shift $$level"; failed=1; \
	  fi; \
	done; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# A flop halfway along slice chain 3 loses its scan input. Both the trace and
# the shift against the intact chain table must fail.
scan-shift-bad: scan-shift
	@mkdir -p $(NETCHECK_DIR)/scan-bad
	@out=$(NETCHECK_DIR)/scan-bad; \
	$(PYTHON) $(NETCHECK_SCRIPTS)/break_chain.py --top spp_slice --netlist $(NETCHECK_SLICE) \
	  $(foreach file,$(NETCHECK_MODELS),--models $(file)) --chain 3 --output $$out/spp_slice.v; \
	if $(call netcheck_trace,spp_slice,$$out/spp_slice.v,$$out); then \
	  echo "FAIL scan-shift-bad: the broken chain traced"; exit 1; \
	fi; \
	grep -m 1 ERROR $$out/trace.log || true; \
	if $(call netcheck_shift,spp_slice,$$out/spp_slice.v,+define+SLICE_LEVEL,$(NETCHECK_DIR)/scan/spp_slice,$$out); then \
	  echo "FAIL scan-shift-bad: the broken chain shifted"; exit 1; \
	fi; \
	grep -q '^chain 3: .* [1-9][0-9]* mismatches' $$out/shift.log \
	  || { tail -n 5 $$out/shift.log; echo "FAIL scan-shift-bad: no mismatch on chain 3"; exit 1; }; \
	grep -m 1 '^chain 3: .*mismatches' $$out/shift.log; \
	echo "PASS scan-shift-bad: the broken chain was refused"

# Reset
netcheck_xcheck = timeout $(NETCHECK_TIMEOUT) $(call netsim_cmd,reset_xcheck_tb,$(3) $(NETCHECK_XPROP)/reset_xcheck_tb.sv \
	$(NETCHECK_MODELS) $(2)) > $(4)/xcheck.log 2>&1

reset-xcheck: netcheck-netlists
	@mkdir -p $(NETCHECK_DIR)/xcheck/spp_slice $(NETCHECK_DIR)/xcheck/foglia_spp
	@start=$$(date +%s); failed=0; \
	for level in spp_slice foglia_spp; do \
	  out=$(NETCHECK_DIR)/xcheck/$$level; \
	  if [ $$level = spp_slice ]; then \
	    netlists="$(NETCHECK_SLICE)"; defines=+define+SLICE_LEVEL; \
	  else \
	    netlists="$(NETCHECK_SLICE) $(NETCHECK_TOP)"; defines=; \
	  fi; \
	  if $(call netcheck_xcheck,$$level,$$netlists,$$defines,$$out) \
	       && grep -q '^RESET XCHECK PASS' $$out/xcheck.log; then \
	    grep '^initialization' $$out/xcheck.log; \
	    echo "PASS reset-xcheck $$level: $$(grep '^RESET XCHECK' $$out/xcheck.log)"; \
	  else \
	    grep 'unknown in\|never rose\|FAIL' $$out/xcheck.log || tail -n 5 $$out/xcheck.log; \
	    echo "FAIL reset-xcheck $$level"; failed=1; \
	  fi; \
	done; \
	echo "reset-xcheck: $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# Each level gets a copy in which one register that holds its value is never
# cleared: the slice's init_done, and the key-table sweep flag behind the
# top's in_tready. Both runs must report an unknown control output.
NETCHECK_CUT_spp_slice := --output-port init_done
NETCHECK_CUT_foglia_spp := --output-port in_tready --register u_key_table.sweep_active

reset-xcheck-bad: reset-xcheck
	@mkdir -p $(NETCHECK_DIR)/xcheck-bad
	@for level in spp_slice foglia_spp; do \
	  out=$(NETCHECK_DIR)/xcheck-bad/$$level; mkdir -p $$out; \
	  if [ $$level = spp_slice ]; then \
	    cut="$(NETCHECK_CUT_spp_slice)"; source=$(NETCHECK_SLICE); netlists=$$out/spp_slice.v; defines=+define+SLICE_LEVEL; \
	  else \
	    cut="$(NETCHECK_CUT_foglia_spp)"; source=$(NETCHECK_TOP); netlists="$(NETCHECK_SLICE) $$out/foglia_spp.v"; defines=; \
	  fi; \
	  $(PYTHON) $(NETCHECK_XPROP)/cut_reset.py --top $$level --netlist $$source \
	    $(foreach file,$(NETCHECK_MODELS) $(NETCHECK_SLICE),--models $(file)) $$cut --write $$out/$$level.v; \
	  if $(call netcheck_xcheck,$$level,$$netlists,$$defines,$$out); then \
	    echo "FAIL reset-xcheck-bad $$level: the cut reset was not seen"; exit 1; \
	  fi; \
	  grep -q 'RESET XCHECK FAIL' $$out/xcheck.log \
	    || { tail -n 5 $$out/xcheck.log; echo "FAIL reset-xcheck-bad $$level: the run did not finish"; exit 1; }; \
	  grep -m 1 'unknown in' $$out/xcheck.log; \
	done; \
	echo "PASS reset-xcheck-bad: both cut resets were seen"
