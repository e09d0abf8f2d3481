# spp_slice on ASAP7: flow settings by stage

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)
export SLICE_FLOW_DIR

export PLATFORM = asap7
export DESIGN_NAME = spp_slice
export DESIGN_NICKNAME = spp_slice

# Libraries
# LVT first, so that flops and clock buffers are LVT; SLVT is kept for repair.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE ?= $(SLICE_ROOT)/constraints/spp_slice.sdc
# The stock flow drops SDC_FILE after the floorplan; the hooks read this one.
export SLICE_SDC_FILE = $(SDC_FILE)
# The flow mode leaves scan_en and test_mode free at the functional period,
# so that hold repair covers the shift paths too. Reports and views set func.
export SDC_MODE ?= flow

# Floorplan
# Core of 137.376 x 85.86 um (2544 sites by 318 rows, 1.6:1) inside a
# 1.08 um margin, which is itself whole sites and rows. It gives 53% after
# routing (6,252 um2 of cells, taps and banks over 11,795 um2 of core). One
# row more would add a 1,345th M6 track and leave the 16 bands of 28 just
# under a third.
export CORE_AREA = 1.08 1.08 138.456 86.94
export DIE_AREA = 0 0 139.536 88.02
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export BANK_PIN_CHANNEL = 20.0
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_replace.tcl

# Power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/post_pdn.tcl
export M6_RESERVED_FRACTION = 0.3333

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
# Spare-cell clusters, columns by rows over the core
export SPARE_GRID = 5 4
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_PIN_KEEPOUT = 5.0
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/check_constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_place.tcl
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
# Every repair_design keeps a driver's load under a fifth of its capacitance
# limit. The coupling check counts coupled and band-edge capacitance twice at
# SS, which costs a stage about 300 ps times the added load over the
# driver's limit: an INVx1 on an M6 wire beside a reserved band lost 84 ps
# there. A fifth catches every such net of Release 1.2's slice.
export CAP_MARGIN = 80

# Clock tree
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Context banks clocked from BANK_CLOCK_LEVELS levels above the nearest leaf.
# Three levels took the hold cells before the bank inputs from 277 to 141,
# but those before the flops behind the banks' outputs from 610 to 806.
export BANK_CLOCK_LEVELS ?= 2
# No clock buffer below x4: a BUFx2 on a long branch to the west edge left the
# ingress registers 37 ps behind the rest of the tree after extraction.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Hold cells: barred with the kit's other weak cells (the xp sizes) in every
# step, and freed for hold repair alone, so that no port or setup buffer is
# a delay cell.
export HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
# Hold is repaired on estimates (the placement estimate after the tree, the
# global routes after them). On the routed slice of release 1.0, the
# placement estimate read hold at FF up to 11.2 ps better than the sign-off
# extraction at 99% of the ends under 50 ps (median 0.4 ps; make
# hold-margin-slice), so the margin is that figure, rounded up.
export HOLD_SLACK_MARGIN = 12

# Routing
# The repair on the global routes runs in the hook, the stock one skipped, so
# that hold repair there takes the hold cells too.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/post_grt.tcl
# Hold ECO once routed, on the flow's extraction with coupling left out at
# FF, as the coupling check reads the sign-off extraction. On release 1.0's
# slice, that extraction read hold at most 6.3 ps better than the sign-off
# one at 99% of the ends under 50 ps, both without coupling (make
# hold-margin-slice-route), so the ECO's margin is 7 ps.
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/post_route.tcl
export ROUTE_HOLD_MARGIN = 7

# Views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
