# Flat timing of foglia_spp with its four slices, one mode at one corner

set started [clock milliseconds]
source [file join [file dirname [info script]] libraries.tcl]

# Both levels linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design foglia_spp
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
foreach slice $slices {
  if {[get_cells -quiet $slice/*] eq ""} {
    error "$slice has no cells after linking"
  }
}
set linked [clock milliseconds]

# Parasitics, the slice's once for each copy
set corner $::env(FLAT_CORNER)
# The sign-off run names its extractions after the kit's corners
set spef_corner [dict get {slow SS fast FF} $corner]
set top_spef [string map [list CORNER $spef_corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list CORNER $spef_corner] $::env(FLAT_SLICE_SPEF)]
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$slice_spef ne ""} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
set parasitics_read [clock milliseconds]

# Tie cells and open outputs are all that matching SPEF files leave bare, about
# 0.5% of the nets. A file that does not match its level leaves that level's
# nets bare without an error, so more than 2% fails the session. The spare
# gates' outputs are open by design and are counted apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) unannotated drivers} $text -> bare_drivers
set spare_outputs [regexp -all -line {^\s*(\S+/)?spare_c\d+_\S+/\S+\s*$} $text]
set unannotated [expr {$bare_drivers - $spare_outputs}]
set net_count [llength [get_nets -hierarchical *]]

# Constraints of the mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The top's constraints derate only the key banks, because the slice is a box
# there. The context banks take the same 10% as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Registers on each side of the boundary
set top_clock_pins {}
set slice_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^u_slice_[0-3]/} [get_full_name $pin]]} {
    lappend slice_clock_pins $pin
  } else {
    lappend top_clock_pins $pin
  }
}
set top_data_pins {}
set slice_data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[regexp {^u_slice_[0-3]/} [get_full_name $pin]]} {
    lappend slice_data_pins $pin
  } else {
    lappend top_data_pins $pin
  }
}
puts "registers: [llength $top_clock_pins] clock pins at the top, [llength $slice_clock_pins] in the slices"

# Worst paths
set mode $::env(SDC_MODE)
set lines {}
set paths_text {}
set failed 0
set checks [list \
  top_to_slice $top_clock_pins $slice_data_pins \
  slice_to_top $slice_clock_pins $top_data_pins \
  overall {} {}]
foreach {name from to} $checks {
  foreach {side delay} {setup max hold min} {
    set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$name ne "overall"} {
      lappend options -from $from -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
      lappend lines "$mode $corner $side $name none - -"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%s %s %s %s %.1f %s %s" $mode $corner $side $name $slack $start $end]
    if {$slack < 0} {
      set failed 1
    }
    with_output_to_variable text {report_checks {*}$options -fields {slew cap fanout} -digits 1}
    append paths_text "# $name $side, $mode at $corner\n$text\n"
  }
}
if {$top_spef ne "" && $slice_spef ne "" && $unannotated > 0.02 * $net_count} {
  set failed 1
}
set finished [clock milliseconds]

# Summary, written last so that a session that stops early leaves none
set report $::env(FLAT_REPORT)
set file [open $report w]
puts -nonewline $file $paths_text
close $file
lappend lines "parasitics top [expr {$top_spef eq "" ? "none" : $top_spef}] slice [expr {$slice_spef eq "" ? "none" : $slice_spef}]"
lappend lines "unannotated $unannotated of $net_count nets, and $spare_outputs open spare outputs"
lappend lines [format "runtime %.1f s link, %.1f s parasitics, %.1f s timing" \
  [expr {($linked - $started) / 1000.0}] \
  [expr {($parasitics_read - $linked) / 1000.0}] \
  [expr {($finished - $parasitics_read) / 1000.0}]]
lappend lines [expr {$failed ? "FAIL" : "PASS"}]
set file [open $report.summary w]
puts $file [join $lines \n]
close $file
