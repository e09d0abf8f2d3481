# The Miller factor of the rewritten extraction against the timer's own coupling factor, on the slice

set ::env(FLAT_CORNER) $::env(COUPLING_CORNER)
source [file join [file dirname [info script]] .. flat_timing libraries.tcl]
read_verilog $::env(COUPLING_NETLIST)
link_design spp_slice
read_spef $::env(COUPLING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]

set delay [dict get {setup max hold min} $::env(COUPLING_CHECK)]
set factor $::env(COUPLING_FACTOR)
set net $::env(COUPLING_PROBE_NET)
if {[get_nets -quiet $net] eq ""} {
  error "no net $net"
}

proc figures {net delay} {
  with_output_to_variable text {report_net -digits 5 $net}
  if {![regexp {Total capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> capacitance]} {
    error "no total capacitance of $net"
  }
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [list $capacitance [get_property $path slack] [get_property $path arrival]]
}

# As extracted, at the timer's factor, and rewritten
read_spef $::env(COUPLING_SPEF)
lassign [figures $net $delay] base_cap base_slack base_arrival
read_spef -coupling_reduction_factor $factor $::env(COUPLING_SPEF)
lassign [figures $net $delay] timer_cap timer_slack timer_arrival
read_spef $::env(COUPLING_SPEF_REWRITTEN)
lassign [figures $net $delay] rewritten_cap rewritten_slack rewritten_arrival

set lines {}
lappend lines [format "factor %s %s at %s, net %s" $factor $::env(COUPLING_CHECK) $::env(COUPLING_CORNER) $net]
lappend lines [format "  as extracted      %9.4f fF %8.1f ps slack %8.1f ps arrival" $base_cap $base_slack $base_arrival]
lappend lines [format "  timer's factor    %9.4f fF %8.1f ps slack %8.1f ps arrival" $timer_cap $timer_slack $timer_arrival]
lappend lines [format "  rewritten         %9.4f fF %8.1f ps slack %8.1f ps arrival" $rewritten_cap $rewritten_slack $rewritten_arrival]

# The factor must move the net and the worst path, and both ways must agree.
set failed 0
if {abs($timer_cap - $base_cap) < 1e-4 || abs($timer_arrival - $base_arrival) < 0.05} {
  lappend lines "  FAIL: the factor changed nothing"
  set failed 1
}
if {abs($rewritten_cap - $timer_cap) > 1e-3 || abs($rewritten_slack - $timer_slack) > 0.05} {
  lappend lines "  FAIL: the rewritten extraction differs from the timer's factor"
  set failed 1
}
lappend lines [expr {$failed ? "FAIL" : "PASS"}]
set file [open $::env(COUPLING_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
