# Tool commands for the project Makefile

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

# Thread counts are pinned because the machine is shared.
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH = $(SYNTH_EXE) --threads $(SYNTH_THREADS)
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
PNR = $(PNR_EXE) -threads $(PNR_THREADS)
SIM = $(SIM_EXE) sim
SIM_VERILATE = $(SIM_EXE) verilate
EQUIV = $(EQUIV_EXE)
EQUIV_SCRIPT = $(TOOLS_DIR)/equiv.sh

SYNTH_BUILD = $(PROJECT_ROOT)/build/synth

# Stock flow on the router with the synthesized netlist of ORFS_DESIGN.
# The caller sets ORFS_DESIGN (spp_slice or foglia_spp) and DESIGN_CONFIG.
ORFS_DESIGN ?= spp_slice
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(SYNTH_BUILD)/$(ORFS_DESIGN)/synth.v \
	NUM_CORES=$(PNR_THREADS)

# Lint of one level: $(call lint_cmd,TOP,FILES)
KIT_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
lint_cmd = $(SYNTH_EXE) lint --top $(1) --rules chip --no-async --rising-only --no-three-state \
	--gate ICGx1_ASAP7_75t_L $(foreach model,$(KIT_MODELS),--ours $(model)) $(2)

# Synthesis of one level: $(call synth_cmd,TOP,SDC,OUT_DIR,FILES,BLACKBOXES)
synth_cmd = FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX="$(5)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# One bench run: $(call sim_cmd,TOP,FILES,PLUSARGS)
sim_cmd = $(SIM) --top $(1) $(KIT_MODELS) $(2) $(3)

# Equivalence with the RTL: $(call equiv_cmd,TOP,NETLIST,STAGES_DIR,OUT_DIR,FILES)
equiv_cmd = FLOW_HOME=$(FLOW_HOME) EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# Netlist checks: cell models from Liberty and four-state netlist simulation
NETSIM_THREADS ?= 2
cell_models_cmd = $(SYNTH_EXE) models $(foreach lib,$(2),--lib $(lib)) -o $(1)
netsim_cmd = $(SIM) --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --top $(1) $(2)

# The top's hold ECO pads only the endpoints under its margin
TOP_ECO_HOLD_OPTIONS = -hold_missed_only -skip_size_down
# So does the slice's hold ECO after detailed routing
SLICE_ROUTE_HOLD = ROUTE_HOLD_OPTIONS="-hold_missed_only -skip_size_down"

# The slice's tree is evened out after the banks are hung on it, ahead of
# timing repair; the limit is in ps and leaves room for routing under 30 ps.
SLICE_CLOCK_BALANCE = CLOCK_BALANCE_TCL=$(TOOLS_DIR)/hooks/clock_balance.tcl CLOCK_BALANCE_SKEW=15

