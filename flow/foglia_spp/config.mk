# foglia_spp on ASAP7: flow settings by stage

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

export PLATFORM = asap7
export DESIGN_NAME = foglia_spp
export DESIGN_NICKNAME = foglia_spp

# Libraries
# The slice abstract comes from the slice's own flow.
export SLICE_ABSTRACT_DIR ?= $(TOP_ROOT)/build/pnr/spp_slice/abstract
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_ABSTRACT_DIR)/spp_slice.lef
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_ABSTRACT_DIR)/spp_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_ABSTRACT_DIR)/spp_slice_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_ABSTRACT_DIR)/spp_slice_slow.lib

# Constraints
export SDC_FILE ?= $(TOP_ROOT)/constraints/foglia_spp.sdc
export TOP_SDC_FILE ?= $(SDC_FILE)
# Functional periods with scan_en and test_mode free, so that hold repair
# covers the shift paths too. Reports and sign-off set their own mode.
export SDC_MODE ?= flow

# Floorplan
export SIDE_CHANNEL = 6.0
export SLICE_CHANNEL_MAX = 11.9
export SPINE_HEIGHT = 91.8
export DIE_MARGIN = 1.08
export KEY_BANK_CHANNEL = 30.0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/spp_slice/scan_replace.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# Every repair_design keeps a driver's load under a fifth of its limit, as
# in the slice, so that the coupling bound's doubled capacitance at SS does
# not turn a weak driver on a long top net into a miss (out_tready's port
# buffer lost 37 ps there at 1.25 ns).
export CAP_MARGIN = 80
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
# Spare-cell clusters, columns by rows over the spine, which holds the only rows
export SPARE_GRID = 10 3
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_PIN_KEEPOUT = 5.0
export SPARE_TIMER_CLOCK = tmr_clk
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export FIRST_SCAN_CHAIN = 32
export CORE_SCAN_CHAINS = 4
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The builder's own bound leaves about 10 ps for routing under the 30 ps that
# the top's flops are held to: routed trees came out 5 to 7 ps above the
# builder's estimate at SS.
export CTS_MAX_SKEW = 20
# The builder keeps the trunk, which is dont_touch, and grows the register
# tree under its top root, balancing the gated branches with the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
# First buffer behind each clock gate. The builder put a BUFx4 there, and the
# key table's gated registers ended 20 ps behind the ungated leaves.
export CLOCK_GATE_BUFFER = BUFx8_ASAP7_75t_L
# The key banks want 50 ps of hold on every input at every corner, and are
# clocked level with the crossbar's flops (one level above their leaf). Two
# levels clocked them a stage ahead and halved their hold cells, but the
# banks' clock buffers then loaded a net high in the register tree: on this
# placement the top's flops reached 46.3 ps of skew at SS once routed, 36.9
# with the tree evened out after, against 29.5 with one level (hold_01).
export KEY_BANK_CLOCK_LEVELS = 1
export CLOCK_TRUNK_SPACING = 40
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEPS = 16
export CLOCK_BALANCE_TOLERANCE = 3
# Extraction after routing put the top flops 11 ps earlier against the hub
# than the placement estimate, and the slice branches only 3 ps earlier.
export CLOCK_BALANCE_TARGET = -8
# Mean slice flop latency at SS from the slice flow's clock report, used
# only while the slice views carry no clock latency of their own
export SLICE_INSERTION_DELAY ?= 169
# Hold cells: barred with the kit's other weak cells (the xp sizes) in every
# step, and freed for hold repair alone, so that no port or setup buffer is
# a delay cell.
export HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
# Hold is repaired on the placement estimate after the tree, and again by the
# ECO on the routed top's extraction. On the routed top of release 1.0 the
# estimate read hold at FF up to 7.0 ps better than the sign-off extraction
# at 90% of the ends under 50 ps (21.3 ps at 99%; make hold-margin-top); the
# ECO takes the rest.
export HOLD_SLACK_MARGIN = 7
# Cap on the hold cells of one repair, the repair's default of a fifth of
# the instances. With the chains ordered along the tree it is far from
# reached; release 1.0 needed 40 before that.
export HOLD_BUFFER_PERCENT = 20

# Routing and GDS
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export ROUTING_LAYER_ADJUSTMENTS = M2 0.0 M3 0.15 M4 0.0 M5 0.15 M6 0.0 M7 0.15
# Repair after global routing buffers some 5,800 nets that fly over or enter
# the slices and overflows the bank channels. Setup and hold are repaired on
# the built tree before routing and judged again once routed.
export SKIP_INCREMENTAL_REPAIR = 1
export ADDITIONAL_GDS = $(SLICE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
