# Hold slack of one layout at one corner, first on the flow's placement
# estimate and then on a given extraction (the sign-off run's SPEF), end by
# end. The difference (estimate minus extraction) is what the repair's
# margin has to cover where it works on the estimate.
#
# HOLD_DB      routed layout
# HOLD_ESTIMATE_SPEF  instead of the placement estimate, the flow's own
#              extraction, read with coupling counted HOLD_ESTIMATE_COUPLING
#              times (as the ECO reads it)
# HOLD_SDC     constraints (the flow mode, with scan_en free)
# HOLD_SPEF    extraction at the same corner, read with coupling counted
#              HOLD_SPEF_COUPLING times (1 if unset; 0 is the coupling bound
#              at FF that the project's coupling check applies)
# HOLD_CORNER  fast by default
# HOLD_WINDOW  only ends whose extracted hold slack is under this (ps) count
# HOLD_OUT     report

set corner [expr { [info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast" }]
set window $::env(HOLD_WINDOW)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc end_slacks { limit } {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

if { [info exists ::env(HOLD_ESTIMATE_SPEF)] && $::env(HOLD_ESTIMATE_SPEF) ne "" } {
  read_spef -coupling_reduction_factor $::env(HOLD_ESTIMATE_COUPLING) $::env(HOLD_ESTIMATE_SPEF)
  set estimate "$::env(HOLD_ESTIMATE_SPEF), coupling x$::env(HOLD_ESTIMATE_COUPLING)"
} else {
  estimate_parasitics -placement
  set estimate "placement estimate"
}
# The estimate may read up to a few tens of ps either way: take its ends
# further out than the window so that none that the window needs is missing.
set estimated [end_slacks [expr { $window + 200.0 }]]
set coupling 1
if { [info exists ::env(HOLD_SPEF_COUPLING)] && $::env(HOLD_SPEF_COUPLING) ne "" } {
  set coupling $::env(HOLD_SPEF_COUPLING)
}
read_spef -coupling_reduction_factor $coupling $::env(HOLD_SPEF)
set extracted [end_slacks $window]
if { [dict size $extracted] == 0 } {
  error "no hold ends under $window ps on the extraction"
}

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
proc share { sorted fraction } {
  set index [expr { min([llength $sorted] - 1, int(floor($fraction * [llength $sorted]))) }]
  return [lindex $sorted $index]
}
set mean [expr { [tcl::mathop::+ {*}$differences] / $count }]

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
