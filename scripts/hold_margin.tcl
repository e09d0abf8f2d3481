# Hold slack, estimate against extraction

set corner [expr { [info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast" }]
# Only ends with extracted hold slack under HOLD_WINDOW (ps) are counted
set window $::env(HOLD_WINDOW)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# Routed layout, with flow mode constraints that leave scan_en free
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Worst hold slack per end
proc end_slacks { limit } {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Estimate
# HOLD_ESTIMATE_SPEF swaps the placement estimate for the flow's own
# extraction, read with HOLD_ESTIMATE_COUPLING as the ECO reads it.
if { [info exists ::env(HOLD_ESTIMATE_SPEF)] && $::env(HOLD_ESTIMATE_SPEF) ne "" } {
  read_spef -coupling_reduction_factor $::env(HOLD_ESTIMATE_COUPLING) $::env(HOLD_ESTIMATE_SPEF)
  set estimate "$::env(HOLD_ESTIMATE_SPEF), coupling x$::env(HOLD_ESTIMATE_COUPLING)"
} else {
  estimate_parasitics -placement
  set estimate "placement estimate"
}
# We collect estimated ends 200 ps beyond the window because the estimate
# can be off by a few tens of ps either way.
set estimated [end_slacks [expr { $window + 200.0 }]]
# Extraction at the same corner
# HOLD_SPEF_COUPLING defaults to 1. Set it to 0 for the coupling bound at FF
# that the coupling check applies.
set coupling 1
if { [info exists ::env(HOLD_SPEF_COUPLING)] && $::env(HOLD_SPEF_COUPLING) ne "" } {
  set coupling $::env(HOLD_SPEF_COUPLING)
}
read_spef -coupling_reduction_factor $coupling $::env(HOLD_SPEF)
set extracted [end_slacks $window]
if { [dict size $extracted] == 0 } {
  error "no hold ends under $window ps on the extraction"
}

# Estimate minus extraction
# Hold repair works on the estimate, so its margin must cover this difference.
set differences {}
set missing 0
dict for {end slack} $extracted {
  if { ![dict exists $estimated $end] } {
    incr missing
    continue
  }
  lappend differences [expr { [dict get $estimated $end] - $slack }]
}
if { $missing > 0 } {
  error "$missing ends of the extraction have no estimate"
}
set differences [lsort -real $differences]
set count [llength $differences]
# Value at a fraction of a sorted list
proc share { sorted fraction } {
  set index [expr { min([llength $sorted] - 1, int(floor($fraction * [llength $sorted]))) }]
  return [lindex $sorted $index]
}
set mean [expr { [tcl::mathop::+ {*}$differences] / $count }]

# Report
set out [open $::env(HOLD_OUT) w]
set text [list \
  "layout: $::env(HOLD_DB)" \
  "estimate: $estimate" \
  "extraction: $::env(HOLD_SPEF), coupling x$coupling" \
  "corner: $corner, ends with extracted hold slack under $window ps: $count" \
  [format "estimate minus extraction (ps): min %.1f, median %.1f, mean %.1f, 90%% %.1f, 99%% %.1f, max %.1f" \
    [lindex $differences 0] [share $differences 0.5] $mean [share $differences 0.9] \
    [share $differences 0.99] [lindex $differences end]]]
foreach line $text {
  puts $line
  puts $out $line
}
close $out
