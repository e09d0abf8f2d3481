# Hold ECO on the routed slice, against the coupling bound
#
# Hold is repaired on estimates before routing (HOLD_SLACK_MARGIN). Once
# routed, the slice is extracted, coupling is left out at the fast corner
# and counted twice at the slow one, as the project's coupling check reads
# it, and the ends that miss ROUTE_HOLD_MARGIN are padded with hold cells.
# Unchanged cells stay where they were routed, and only the nets on new or
# resized cells are routed again.

set margin $::env(ROUTE_HOLD_MARGIN)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc slice_route_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow -coupling_reduction_factor 2 $spef
  read_spef -corner fast -coupling_reduction_factor 0 $spef
}

slice_route_parasitics route_hold_before
puts [format "routed, before the hold ECO: worst hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells and masters as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $margin {*}$::env(ROUTE_HOLD_OPTIONS)
set_dont_use $::env(HOLD_CELLS)

# New and resized cells; the others are held where they are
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
puts "route hold ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on changed cells are routed again
set ripped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
}
puts "route hold ECO: $ripped nets routed again"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
if { ![file exists $drc] || [file size $drc] > 0 } {
  utl::error FLW 170 "router violations left after the hold ECO, see $drc"
}

slice_route_parasitics route_hold_after
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed, after the hold ECO: worst hold %.2f ps" $worst]
if { $worst < 0 } {
  utl::error FLW 171 "hold misses after the ECO"
}
