# Worst setup path of each timing class of a level: ideal clocks when placed,
# the built tree after that, placement estimates throughout

set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match 3_* $::env(TIMING_STAGE)] } {
  read_sdc $::env(CLASS_SDC_FILE)
} else {
  # Built tree, placement estimates
  set ::clock_tree_built 1
  read_sdc $::env(CLASS_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

proc cells_like { pattern } {
  set found {}
  foreach cell [get_cells -quiet *] {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

proc data_pins { cells } {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Endpoints of a class under a slack
proc count_under { spec limit } {
  return [llength [find_timing_paths -path_delay max {*}$spec -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit]]
}

puts "stage $::env(TIMING_STAGE), corner $corner, mode $::env(SDC_MODE)"
puts [format "%-22s %10s %8s %8s" class "worst ps" "under 0" "under -50"]
foreach {name kind pattern} $::env(CLASSES) {
  switch $kind {
    to_cells { set spec [list -to [data_pins [cells_like $pattern]]] }
    from_ports { set spec [list -from [get_ports $pattern]] }
    to_ports { set spec [list -to [get_ports $pattern]] }
    through_cells { set spec [list -through [cells_like $pattern]] }
    between {
      lassign [split $pattern >] from to
      set spec [list -from [cells_like $from] -to [data_pins [cells_like $to]]]
    }
    all { set spec {} }
    default { error "unknown class kind $kind" }
  }
  if { $kind ne "all" && [llength [lindex $spec 1]] == 0 } {
    error "class $name: nothing matches $pattern"
  }
  set path [find_timing_paths -path_delay max {*}$spec -group_path_count 1]
  if { [llength $path] == 0 } {
    error "class $name: no timed path"
  }
  set slack [get_property [lindex $path 0] slack]
  foreach other $path {
    set slack [expr {min($slack, [get_property $other slack])}]
  }
  puts [format "%-22s %10.1f %8d %8d" $name $slack [count_under $spec 0] [count_under $spec -50]]
  report_checks -path_delay max {*}$spec -group_path_count 1 -sort_by_slack -digits 1
}
