# Bump table of foglia_spp from its floorplan database, as reStructuredText

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer_name M9

proc microns { value } {
  global dbu
  return [format "%.3f" [expr { double($value) / $dbu }]]
}

# Pad strips
set strips {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 290 "no $net_name net in the database; the grid is not built yet"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
        continue
      }
      lappend strips [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if { [llength $strips] == 0 } {
  utl::error FLW 291 "no $layer_name supply shapes in the database; the bump pads are missing"
}

# Strips of one rail that stand side by side, level with each other and
# less than a strip width apart, belong to one pad.
set pads {}
foreach strip [lsort -integer -index 1 [lsort -integer -index 2 $strips]] {
  lassign $strip net_name x0 y0 x1 y1
  set joined 0
  for { set index 0 } { $index < [llength $pads] } { incr index } {
    set pad [lindex $pads $index]
    lassign [lindex $pad end] last_net last_x0 last_y0 last_x1 last_y1
    if { $net_name eq $last_net && $y0 == $last_y0 && $y1 == $last_y1 \
         && $x0 > $last_x1 && $x0 - $last_x1 < $x1 - $x0 } {
      lset pads $index [concat $pad [list $strip]]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend pads [list $strip]
  }
}

# Rows and columns
# Rows are lettered from the south edge, columns numbered from the west edge.
set xs {}
set ys {}
set bumps {}
foreach pad $pads {
  set x0 [lindex $pad 0 1]
  set y0 [lindex $pad 0 2]
  set x1 [lindex $pad end 3]
  set y1 [lindex $pad end 4]
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  lappend xs $x
  lappend ys $y
  set strip_width [expr { [lindex $pad 0 3] - [lindex $pad 0 1] }]
  set gap [expr { [llength $pad] > 1 ? [lindex $pad 1 1] - [lindex $pad 0 3] : 0 }]
  foreach strip $pad {
    if { [lindex $strip 3] - [lindex $strip 1] != $strip_width } {
      utl::error FLW 292 "pad at ([microns $x], [microns $y]) has strips of unequal width"
    }
  }
  lappend bumps [list [lindex $pad 0 0] $x $y [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] \
    [llength $pad] $strip_width $gap]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set pitch_x [expr { [llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0 }]
set letters ABCDEFGHJKLMNPRTUVWY
if { [llength $ys] > [string length $letters] } {
  utl::error FLW 293 "[llength $ys] bump rows, more than the row letters"
}

set rows {}
foreach bump $bumps {
  lassign $bump net_name x y width height count strip_width gap
  set row [lsearch -exact $ys $y]
  set column [lsearch -exact $xs $x]
  set name "[string index $letters $row][expr { $column + 1 }]"
  lappend rows [list $row $column $name $net_name $x $y $width $height $count $strip_width $gap]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
if { [llength $rows] != [llength $xs] * [llength $ys] } {
  utl::error FLW 294 "[llength $rows] bumps do not fill a grid of [llength $xs] columns and [llength $ys] rows"
}

# Table
set title "Bump table"
set out [open $::env(BUMP_TABLE) w]
puts $out $title
puts $out [string repeat "=" [string length $title]]
puts $out ""
puts $out "The bumps alternate between VDD and VSS on a [microns $pitch_x] um grid"
puts $out "centred on the die of [microns [$die dx]] x [microns [$die dy]] um. Coordinates are"
puts $out "the pad centres in um from the lower left corner of the die. Rows are"
puts $out "lettered from the south edge and columns numbered from the west edge. Each"
puts $out "pad is drawn as upright strips on $layer_name, which meet only through the bump."
puts $out ""
puts $out "This table is written by ``scripts/bump_table.tcl`` (``make bump-table``) from"
puts $out "the top's floorplan database, here that of $::env(BUMP_SOURCE)."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {Bump Rail "x (um)" "y (um)" Layer "Pad (um)" "Strips (um)"} {
  puts $out "   [expr { $heading eq "Bump" ? "*" : " " }] - $heading"
}
foreach row $rows {
  lassign $row row_index column name net_name x y width height count strip_width gap
  puts $out "   * - $name"
  puts $out "     - $net_name"
  puts $out "     - [microns $x]"
  puts $out "     - [microns $y]"
  puts $out "     - $layer_name"
  puts $out "     - [microns $width] x [microns $height]"
  puts $out "     - $count of [microns $strip_width] x [microns $height], [microns $gap] apart"
}
close $out

set vdd [llength [lsearch -all -index 3 $rows VDD]]
set vss [llength [lsearch -all -index 3 $rows VSS]]
puts "bump table: [llength $rows] bumps ($vdd VDD, $vss VSS) in [llength $ys] rows and [llength $xs] columns"
