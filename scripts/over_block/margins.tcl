# Slew and capacitance margins of the top's nets into and over the slices

set report_file $::env(OVER_BLOCK_REPORT)
set summary_lines {}
set failures {}

proc summary {line} {
  lappend ::summary_lines $line
  puts $line
}

proc finish {} {
  set status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  foreach failure $::failures {
    summary "FAIL $failure"
  }
  summary $status
  set file [open $::report_file.summary w]
  puts $file [join $::summary_lines \n]
  close $file
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Inputs
foreach name {OVER_BLOCK_DB OVER_BLOCK_SPEF OVER_BLOCK_SDC OVER_BLOCK_SLICE_LIB} {
  if {$::env($name) eq "" || ![file exists $::env($name)]} {
    lappend failures "missing input $name '$::env($name)'"
  }
}
if {[llength $failures]} {
  finish
}

set ::env(FLAT_CORNER) slow
source [file join [file dirname [info script]] .. flat_timing libraries.tcl]
read_liberty $::env(OVER_BLOCK_SLICE_LIB)
read_db $::env(OVER_BLOCK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OVER_BLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(OVER_BLOCK_MAX_TRANSITION) ne ""} {
  set_max_transition $::env(OVER_BLOCK_MAX_TRANSITION) [current_design]
}
read_spef $::env(OVER_BLOCK_SPEF)

# Block outlines
set block_boxes {}
foreach name $::env(OVER_BLOCK_BLOCKS) {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    lappend failures "no instance $name"
    continue
  }
  set box [$instance getBBox]
  dict set block_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $failures]} {
  finish
}

# Nets with a pin on a block
set pin_nets {}
dict for {instance_name box} $block_boxes {
  foreach iterm [[$block findInst $instance_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict lappend pin_nets [$net getName] $instance_name
  }
}

# Wires over the block outlines
# Segments over a block are kept clipped to it, by layer and direction, for
# the neighbour count that follows.
set over_nets {}
set over_length {}
array set segments {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    dict for {instance_name box} $block_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} {
        continue
      }
      if {![dict exists $over_nets $name] || $instance_name ni [dict get $over_nets $name]} {
        dict lappend over_nets $name $instance_name
      }
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set cx0 [expr {max($x0, $bx0)}]
      set cx1 [expr {min($x1, $bx1)}]
      set cy0 [expr {max($y0, $by0)}]
      set cy1 [expr {min($y1, $by1)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend segments($layer,h) [list [expr {($y0 + $y1) / 2}] $cx0 $cx1 $name]
        dict incr over_length $layer [expr {$cx1 - $cx0}]
      } else {
        lappend segments($layer,v) [list [expr {($x0 + $x1) / 2}] $cy0 $cy1 $name]
        dict incr over_length $layer [expr {$cy1 - $cy0}]
      }
    }
  }
}

# Neighbours within one pitch on the same layer, over a block
# Only the top's own wires are seen. A slice's wires beside its bands are
# blockages in its abstract and are not counted.
set neighbour_nets {}
set tech [$block getTech]
foreach key [lsort [array names segments]] {
  lassign [split $key ,] layer direction
  set pitch [[$tech findLayer $layer] getPitch]
  set sorted [lsort -integer -index 0 $segments($key)]
  set count [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sorted $index] track low high name
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $sorted $other] other_track other_low other_high other_name
      if {$other_track - $track > $pitch} {
        break
      }
      if {$other_name ne $name && $other_low < $high && $other_high > $low} {
        dict set neighbour_nets $name 1
        dict set neighbour_nets $other_name 1
      }
    }
  }
}

# Limits of every pin, as the timer checks them
proc limit_table {check} {
  set rows {}
  with_output_to_variable text {report_check_types $check -max_count 100000000 -no_line_splits}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      dict set rows $pin [list $limit $value $slack]
    }
  }
  return $rows
}
set slew_rows [limit_table -max_slew]
set capacitance_rows [limit_table -max_capacitance]
if {[dict size $slew_rows] == 0 || [dict size $capacitance_rows] == 0} {
  lappend failures "the timer reported no slew or capacitance limits"
  finish
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}

# Margins of each net
set aim $::env(OVER_BLOCK_SLEW_AIM)
set names [lsort -unique [concat [dict keys $pin_nets] [dict keys $over_nets]]]
set rows {}
set slew_violations {}
set capacitance_violations {}
set unresolved {}
set bare {}
set unlimited_drivers {}
set pin_lines {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq "" || [get_full_name $net] ne $name} {
    lappend unresolved $name
    continue
  }
  set worst_slew 0.0
  set worst_pin "-"
  set margin_row [list "-" "-" "-" "-"]
  set capacitance_row [list "-" "-" "-" "-"]
  set pin_count 0
  set terminals {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend terminals $pin output
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend terminals $port input
  }
  foreach {pin driving} $terminals {
    incr pin_count
    set pin_name [get_full_name $pin]
    set drives [expr {[get_property $pin direction] eq $driving}]
    if {[dict exists $slew_rows $pin_name]} {
      lassign [dict get $slew_rows $pin_name] limit slew slack
      lappend pin_lines "$name $pin_name [expr {$drives ? "driver" : "load"}] $slew $limit $slack"
      if {[lindex $margin_row 3] eq "-" || $slack < [lindex $margin_row 3]} {
        set margin_row [list $pin_name $slew $limit $slack]
      }
      if {$slack < 0} {
        lappend slew_violations "$pin_name $slew/$limit"
      }
    } else {
      set slew [format %.2f [get_property $pin slew_max]]
      lappend pin_lines "$name $pin_name [expr {$drives ? "driver" : "load"}] $slew - -"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    if {$drives} {
      if {[dict exists $unannotated $pin_name]} {
        lappend bare $name
      }
      if {[dict exists $capacitance_rows $pin_name]} {
        lassign [dict get $capacitance_rows $pin_name] limit capacitance slack
        set ratio [expr {$capacitance / $limit}]
        set capacitance_row [list $capacitance $limit [format %.3f $ratio] $pin_name]
        if {$slack < 0} {
          lappend capacitance_violations "$pin_name $capacitance/$limit"
        }
      } else {
        lappend unlimited_drivers $pin_name
      }
    }
  }
  set kind [expr {[dict exists $pin_nets $name] ? "pin" : "over"}]
  set blocks [lsort -unique [concat \
    [expr {[dict exists $pin_nets $name] ? [dict get $pin_nets $name] : {}}] \
    [expr {[dict exists $over_nets $name] ? [dict get $over_nets $name] : {}}]]]
  lappend rows [list $name $kind [join $blocks ,] $pin_count [format %.2f $worst_slew] $worst_pin \
    {*}$margin_row {*}$capacitance_row [expr {[dict exists $neighbour_nets $name] ? "yes" : "no"}]]
}

# Report, least slew margin first
set file [open $report_file w]
puts $file "# stage [file tail $::env(OVER_BLOCK_DB)], parasitics $::env(OVER_BLOCK_SPEF), mode $::env(SDC_MODE), slow corner"
puts $file "# net kind blocks pins worst_slew_ps worst_slew_pin margin_pin slew_ps limit_ps margin_ps capacitance_fF limit_fF ratio driver neighbour"
foreach row [lsort -real -index 9 [lsearch -all -inline -not -index 9 $rows "-"]] {
  puts $file [join $row " "]
}
foreach row [lsearch -all -inline -index 9 $rows "-"] {
  puts $file [join $row " "]
}
close $file

set file [open $report_file.pins w]
puts $file "# net pin role slew_ps limit_ps margin_ps"
puts $file [join $pin_lines \n]
close $file

# Summary
proc worst_of {rows index compare} {
  set best ""
  foreach row $rows {
    set value [lindex $row $index]
    if {$value eq "-"} {
      continue
    }
    if {$best eq "" || ($compare eq "<" ? $value < [lindex $best $index] : $value > [lindex $best $index])} {
      set best $row
    }
  }
  return $best
}

summary "blocks: $::env(OVER_BLOCK_BLOCKS)"
dict for {layer length} [lsort -stride 2 -index 0 $over_length] {
  summary [format "wire over the blocks on %s: %.1f um" $layer [expr {$length / double([$block getDefUnits])}]]
}

# One line for each kind of net, with the slew of the pin of least margin
summary [format "%-22s %6s %8s %8s %8s %8s %8s %10s" nets count slew_ps limit_ps margin_ps cap_ratio "> $aim" neighbours]
foreach {label group} [list "with a pin on a block" [lsearch -all -inline -index 1 $rows pin] \
    "over a block only" [lsearch -all -inline -index 1 $rows over] "all" $rows] {
  set margin_row [worst_of $group 9 <]
  set capacitance_row [worst_of $group 12 >]
  set above 0
  foreach row $group {
    if {[lindex $row 4] > $aim} {
      incr above
    }
  }
  set cells {}
  foreach {source index} [list $margin_row 7 $margin_row 8 $margin_row 9 $capacitance_row 12] {
    if {$source eq ""} {
      lappend cells -
    } else {
      lappend cells [lindex $source $index]
    }
  }
  summary [format "%-22s %6d %8s %8s %8s %8s %8d %10d" $label [llength $group] {*}$cells \
    $above [llength [lsearch -all -index 14 $group yes]]]
}

set row [worst_of $rows 9 <]
if {$row ne ""} {
  summary [format "least slew margin: %s ps at %s (slew %s ps, limit %s ps, net %s)" \
    [lindex $row 9] [lindex $row 6] [lindex $row 7] [lindex $row 8] [lindex $row 0]]
}
set row [worst_of $rows 4 >]
if {$row ne ""} {
  summary [format "worst slew: %s ps at %s (net %s)" [lindex $row 4] [lindex $row 5] [lindex $row 0]]
}
set row [worst_of $rows 12 >]
if {$row ne ""} {
  summary [format "worst capacitance ratio: %s at %s (%s of %s fF, net %s)" \
    [lindex $row 12] [lindex $row 13] [lindex $row 10] [lindex $row 11] [lindex $row 0]]
}
# The whole design, for comparison only
set least ""
dict for {pin values} $slew_rows {
  if {$least eq "" || [lindex $values 2] < [lindex $least 3]} {
    set least [list $pin {*}$values]
  }
}
set worst ""
dict for {pin values} $capacitance_rows {
  lassign $values limit capacitance
  if {$limit > 0 && ($worst eq "" || $capacitance / $limit > [lindex $worst 1])} {
    set worst [list $pin [expr {$capacitance / $limit}]]
  }
}
summary [format "whole design: least slew margin %s ps at %s (slew %s ps), worst capacitance ratio %.3f at %s" \
  [lindex $least 3] [lindex $least 0] [lindex $least 2] [lindex $worst 1] [lindex $worst 0]]
summary "drivers without a capacitance limit: [llength $unlimited_drivers] [lrange $unlimited_drivers 0 9]"
if {$::env(OVER_BLOCK_MAX_TRANSITION) ne ""} {
  summary "max transition tightened to $::env(OVER_BLOCK_MAX_TRANSITION) ps"
}

# Verdict
if {[llength $rows] == 0} {
  lappend failures "no net enters or crosses a block"
}
if {[llength $unresolved]} {
  lappend failures "[llength $unresolved] nets unknown to the timer, such as [lindex $unresolved 0]"
}
if {[llength $bare]} {
  lappend failures "[llength $bare] nets without parasitics, such as [lindex $bare 0]"
}
if {[llength $slew_violations]} {
  lappend failures "slew over the limit at [llength $slew_violations] pins, such as [lindex $slew_violations 0]"
}
if {[llength $capacitance_violations]} {
  lappend failures "capacitance over the limit at [llength $capacitance_violations] drivers, such as [lindex $capacitance_violations 0]"
}
finish
