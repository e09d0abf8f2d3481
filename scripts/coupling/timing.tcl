# One level, mode and corner, timed as extracted and with coupling at a Miller factor

set started [clock milliseconds]
set ::env(FLAT_CORNER) $::env(COUPLING_CORNER)
source [file join [file dirname [info script]] .. flat_timing libraries.tcl]
foreach lib $::env(COUPLING_EXTRA_LIBS) {
  read_liberty $lib
}

# Netlists
foreach netlist $::env(COUPLING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(COUPLING_DESIGN)

# Pairs of instance path (- for the top) and file; with -max and -min, triples
# of path, late file and early file
proc read_parasitics {files {sides {}}} {
  set step [expr {[llength $sides] ? 3 : 2}]
  for {set index 0} {$index < [llength $files]} {incr index $step} {
    set path [lindex $files $index]
    set options [expr {$path eq "-" ? {} : [list -path $path]}]
    if {[llength $sides] == 0} {
      set sides_files [list {} [lindex $files [expr {$index + 1}]]]
    } else {
      set sides_files [list -max [lindex $files [expr {$index + 1}]] -min [lindex $files [expr {$index + 2}]]]
    }
    foreach {side file} $sides_files {
      if {![file exists $file]} {
        error "missing parasitics $file"
      }
      read_spef {*}$options {*}$side $file
    }
  }
}

# Constraints of the mode on the extraction as it is, which fixes the
# register that the port budgets count from. Every state below reads its
# parasitics again after the constraints, so that the port loads are timed.
read_parasitics $::env(COUPLING_SPEF_BASE)
set ::clock_tree_built 1
read_sdc $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]
if {$::env(COUPLING_LEVEL) eq "flat"} {
  # The top's constraints derate only the key banks, because the slice is a
  # box there. The context banks take the same 10% as in the slice's own.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# Side judged at this corner
set check $::env(COUPLING_CHECK)
set delay [dict get {setup max hold min} $check]
set slack_property [dict get {setup slack_max hold slack_min} $check]
set probe_net $::env(COUPLING_PROBE_NET)

set bus_nets {}
if {$::env(COUPLING_NETS) ne ""} {
  set file [open $::env(COUPLING_NETS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 0} {
      lappend bus_nets [lindex $line 0]
    }
  }
  close $file
}
if {$probe_net eq "" && [llength $bus_nets]} {
  set probe_net [lindex $bus_nets 0]
}

# Worst slack through the net's drivers; none when unconstrained
proc net_slack {name property} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return "none"
  }
  set worst ""
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  foreach driver $drivers {
    set slack [get_property $driver $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc net_capacitance {name} {
  if {$name eq "" || [get_nets -quiet $name] eq ""} {
    return "none"
  }
  with_output_to_variable text {report_net -digits 4 $name}
  if {[regexp {Total capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
    return [expr {$high eq "" ? $low : $high}]
  }
  return "none"
}

# Both states, first as extracted
set results {}
set paths_text ""
set annotation {}
foreach state {extracted coupled} files [list $::env(COUPLING_SPEF_BASE) $::env(COUPLING_SPEF_COUPLED)] {
  read_parasitics $files
  # The spare gates' outputs are open by design and are left out of the count.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated "none"
  if {[regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]} {
    set spare_outputs [regexp -all -line {^\s*(\S+/)?spare_c\d+_\S+/\S+\s*$} $text]
    set unannotated [expr {$bare_drivers - $spare_outputs}]
  }
  lappend annotation $unannotated

  set paths [find_timing_paths -path_delay $delay -group_path_count $::env(COUPLING_PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
  if {$state eq "extracted"} {
    set endpoints {}
    foreach path $paths {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  set worst [expr {[llength $paths] ? [lindex $paths 0] : ""}]
  dict set results $state worst [expr {$worst eq "" ? "none" : [get_property $worst slack]}]
  dict set results $state worst_path [expr {$worst eq "" ? "- -" : \
    "[get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"}]
  dict set results $state arrival [expr {$worst eq "" ? "none" : [get_property $worst arrival]}]
  dict set results $state tns [total_negative_slack -$delay]
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    dict set results $state endpoint $endpoint [get_property $pin $slack_property]
  }
  foreach net $bus_nets {
    dict set results $state net $net [net_slack $net $slack_property]
  }
  dict set results $state probe [net_capacitance $probe_net]
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  append paths_text "# $state, $check, $::env(SDC_MODE) at $::env(COUPLING_CORNER)\n$text\n"
}

# Late paths at the setup factor and early paths at the hold factor in one
# session, which bounds the clock paths as well as the data
set split_slack "none"
set split_path "- -"
if {$::env(COUPLING_SPEF_SPLIT) ne ""} {
  read_parasitics $::env(COUPLING_SPEF_SPLIT) split
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set split_slack [get_property $path slack]
    set split_path "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1
  }
  append paths_text "# split, $check, $::env(SDC_MODE) at $::env(COUPLING_CORNER)\n$text\n"
}

# The extraction read back must give the first figures again. The endpoint
# that is worst with coupling is read as extracted here too.
read_parasitics $::env(COUPLING_SPEF_BASE)
set again [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
set again_slack [expr {[llength $again] ? [get_property [lindex $again 0] slack] : "none"}]
set coupled_end [lindex [dict get $results coupled worst_path] 1]
set coupled_end_base "none"
foreach pin [concat [get_pins -quiet $coupled_end] [get_ports -quiet $coupled_end]] {
  set coupled_end_base [get_property $pin $slack_property]
}
set finished [clock milliseconds]

# Summary, written last so that a session that stops early leaves none
set tag "$::env(COUPLING_LEVEL) $::env(SDC_MODE) $::env(COUPLING_CORNER) $check"
set lines {}
set failed 0
set base [dict get $results extracted worst]
set coupled [dict get $results coupled worst]
if {$base eq "none" || $coupled eq "none"} {
  set failed 1
  lappend lines "worst $tag none none - - -"
} else {
  lappend lines [format "worst %s %.1f %.1f %.1f %s" $tag $base $coupled [expr {$coupled - $base}] \
    [dict get $results coupled worst_path]]
  if {[string is double -strict $coupled_end_base]} {
    lappend lines [format "coupled_end %s %s %.1f %.1f" $tag $coupled_end $coupled_end_base $coupled]
  }
  if {$coupled < 0} {
    set failed 1
  }
  if {abs($again_slack - $base) > 0.05} {
    lappend lines "reread $tag $again_slack differs from $base"
    set failed 1
  }
}
if {$split_slack ne "none" && $base ne "none"} {
  lappend lines [format "split %s %.1f %.1f %.1f %s" $tag $base $split_slack [expr {$split_slack - $base}] $split_path]
}
lappend lines [format "tns %s %.1f %.1f" $tag [dict get $results extracted tns] [dict get $results coupled tns]]
lappend lines [format "arrival %s %s %s" $tag [dict get $results extracted arrival] [dict get $results coupled arrival]]
lappend lines "probe $tag $probe_net [dict get $results extracted probe] [dict get $results coupled probe]"
foreach endpoint $endpoints {
  set before [dict get $results extracted endpoint $endpoint]
  set after [dict get $results coupled endpoint $endpoint]
  lappend lines [format "endpoint %s %s %.1f %.1f %.1f" $tag $endpoint $before $after [expr {$after - $before}]]
}
foreach net $bus_nets {
  set before [dict get $results extracted net $net]
  set after [dict get $results coupled net $net]
  if {$before eq "none" || $after eq "none"} {
    lappend lines "net $tag $net $before $after -"
  } else {
    lappend lines [format "net %s %s %.1f %.1f %.1f" $tag $net $before $after [expr {$after - $before}]]
    if {$after < 0} {
      set failed 1
    }
  }
}
set net_count [llength [get_nets -hierarchical *]]
lappend lines "unannotated $tag [join $annotation /] of $net_count nets"
if {[lindex $annotation 0] > 0.02 * $net_count || [lindex $annotation 1] > 0.02 * $net_count} {
  set failed 1
}
lappend lines [format "runtime %s %.1f s" $tag [expr {($finished - $started) / 1000.0}]]
lappend lines [expr {$failed ? "FAIL" : "PASS"}]

set file [open $::env(COUPLING_REPORT) w]
puts -nonewline $file $paths_text
close $file
set file [open $::env(COUPLING_REPORT).summary w]
puts $file [join $lines \n]
close $file
