# Setup and hold ECO on the routed top, in every mode and at both corners

set ::clock_tree_built 1
set margin $::env(ECO_HOLD_MARGIN)
set hold_options {}
if { [info exists ::env(ECO_HOLD_OPTIONS)] } {
  set hold_options $::env(ECO_HOLD_OPTIONS)
}
set modes {func shift capture}

# Libraries
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics, written and read back per corner
# Coupling capacitance counts twice at the slow corner and not at all at the
# fast one, as if every neighbour switched against a late edge and with an
# early one. Scan inputs that fly over a slice to the spine met hold as
# extracted but missed it by 5.7 ps in flat timing with their neighbours
# switching the same way (coupling_01).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_routed.spef
write_spef $spef
read_spef -corner slow -coupling_reduction_factor 2 $spef
read_spef -corner fast -coupling_reduction_factor 0 $spef

# The SDC keeps the settings of a mode read before it where the next mode
# names the same objects again, and every mode sets both test pins, so the
# modes can follow each other in one session.
proc read_mode { mode } {
  set ::env(SDC_MODE) $mode
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_modes { label } {
  set worst {}
  foreach mode $::modes {
    read_mode $mode
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      puts [format "%s %s %s: worst slack %.2f ps" $label $mode $side $slack]
      lappend worst $slack
    }
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
  }
  return [tcl::mathfunc::min {*}$worst]
}

report_modes before

# Cells and masters as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW_DIR)/pre_grt.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair under the coupling bound
# At 1.0 ns the egress merge's wide select missed setup by 1.2 ps with
# coupling counted twice at SS, and long nets into the slices lost more in
# the sign-off extraction than here. Cells are sized and swapped in place,
# port buffers included, with no new buffers, ahead of the hold repair.
# Capture mode times the same paths as func.
read_mode func
unset_dont_touch [get_cells -quiet {input* output* port_input_*}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap

# Hold repair
# Each mode is repaired in turn on its own case analysis, and all three are
# timed again once the new cells are routed.
unset_dont_use $::env(HOLD_CELLS)
foreach mode $modes {
  read_mode $mode
  repair_timing -hold -hold_margin $margin \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$hold_options
}

# New and resized cells
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO cells: [llength $changed] new or resized"

# Placement of the changed cells alone
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rip up the nets on changed cells
set ripped {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" && [lsearch -exact $ripped [$net getName]] < 0 } {
      odb::dbWire_destroy [$net getWire]
      lappend ripped [$net getName]
    }
  }
}
puts "ECO nets rerouted: [llength $ripped]"

# Routing
global_route -end_incremental
set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
if { ![file exists $drc] || [file size $drc] > 0 } {
  utl::error FLW 261 "router violations left after the ECO, see $drc"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_final.spef
write_spef $spef
read_spef -corner slow -coupling_reduction_factor 2 $spef
read_spef -corner fast -coupling_reduction_factor 0 $spef
if { [report_modes after] < 0 } {
  utl::error FLW 262 "timing misses after the ECO"
}
write_db $::env(ECO_OUT)
