# Spare-cell clusters on a grid over the rows, fixed before the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster content
set spare_flavour _ASAP7_75t_L
set spare_content {
  INVx1 2 INVx2 1 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2
  OR4x1 2 AND4x1 1 OA211x2 1 AO22x1 2 AOI22x1 1 BUFx4 1 SDFHx1 2
}
set tie_fanout 8
foreach {type count} [concat $spare_content TIELOx1 1] {
  if { [$db findMaster $type$spare_flavour] eq "NULL" } {
    utl::error FLW 180 "spare cell $type$spare_flavour not in the libraries"
  }
}
set tie_master [$db findMaster TIELOx1$spare_flavour]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 181 "spare cells are already in the design ([$inst getName])"
  }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $clock_net eq "NULL" || $scan_enable eq "NULL" } {
  utl::error FLW 182 "clk or scan_en drives nothing; spare flops can't be connected"
}

# Rows and what already blocks them
# Each row keeps a list of taken spans. Fixed standard cells (taps, end caps)
# block their own span, macros their outline plus halo, placement blockages
# and M1 obstructions their box. Other cells are still movable here.
set ::spare_rows [dict create]
set row_ids_by_y [dict create]
set row_index 0
set row_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ::spare_rows $row_index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [$row getOrient] {}]
  dict lappend row_ids_by_y [$box yMin] $row_index
  lappend row_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr row_index
}
if { $row_index == 0 } {
  utl::error FLW 183 "no rows for spare cells"
}
set ::spare_row_ids_by_y $row_ids_by_y

proc spare_block { x0 y0 x1 y1 } {
  dict for {y ids} $::spare_row_ids_by_y {
    foreach id $ids {
      lassign [dict get $::spare_rows $id] row_x0 row_y0 row_x1 row_y1 site orient taken
      if { $row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1 } {
        continue
      }
      lappend taken [list $x0 $x1]
      dict set ::spare_rows $id [list $row_x0 $row_y0 $row_x1 $row_y1 $site $orient $taken]
    }
  }
}

# The flow drops MACRO_ROWS_HALO_* after the floorplan, so the halo comes in
# SPARE_MACRO_HALO.
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
set pin_keepout [expr { round($::env(SPARE_PIN_KEEPOUT) * $dbu) }]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set hx $halo_x
    set hy $halo_y
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      set hx [expr { max($hx, [$halo xMin], [$halo xMax]) }]
      set hy [expr { max($hy, [$halo yMin], [$halo yMax]) }]
    }
    spare_block [expr { [$box xMin] - $hx }] [expr { [$box yMin] - $hy }] \
      [expr { [$box xMax] + $hx }] [expr { [$box yMax] + $hy }]
    incr blocked

    # Pin strip in front of a bank
    # The hold buffers of the bank inputs go there. The rest of a channel
    # stays open to clusters, since a channel is deeper than the reach of a
    # cluster placed outside it.
    if { [string match fakeram* [$master getName]] } {
      set pins_x0 ""
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] ne "SIGNAL" } {
          continue
        }
        set pin_box [$iterm getBBox]
        if { $pins_x0 eq "" } {
          set pins_x0 [$pin_box xMin]
          set pins_x1 [$pin_box xMax]
        }
        set pins_x0 [expr { min($pins_x0, [$pin_box xMin]) }]
        set pins_x1 [expr { max($pins_x1, [$pin_box xMax]) }]
      }
      if { $pins_x0 eq "" } {
        utl::error FLW 185 "bank [$inst getName] has no signal pins"
      }
      if { $pins_x0 + $pins_x1 < [$box xMin] + [$box xMax] } {
        set strip_x0 [expr { [$box xMin] - $hx - $pin_keepout }]
        set strip_x1 [$box xMin]
      } else {
        set strip_x0 [$box xMax]
        set strip_x1 [expr { [$box xMax] + $hx + $pin_keepout }]
      }
      spare_block $strip_x0 [expr { [$box yMin] - $hy }] $strip_x1 [expr { [$box yMax] + $hy }]
    }
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && [dict exists $row_ids_by_y [$box yMin]] } {
    foreach id [dict get $row_ids_by_y [$box yMin]] {
      lassign [dict get $::spare_rows $id] row_x0 row_y0 row_x1 row_y1 site orient taken
      if { [$box xMax] > $row_x0 && [$box xMin] < $row_x1 } {
        lappend taken [list [$box xMin] [$box xMax]]
        dict set ::spare_rows $id [list $row_x0 $row_y0 $row_x1 $row_y1 $site $orient $taken]
      }
    }
    incr blocked
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M1" } {
    spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}

# Nearest free site
# For the cells of a cluster, rows count twice their distance, so that the
# cluster comes out about square. Coverage is measured to its farthest cell,
# and a flat cluster three rows high cost about 1.5 um of reach.
proc spare_spot { width tx ty { row_weight 2 } } {
  set candidates {}
  dict for {id row} $::spare_rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    lappend candidates [list [expr { abs(($row_y0 + $row_y1) / 2.0 - $ty) }] $id]
  }
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy id
    set row_cost [expr { $row_weight * $dy }]
    if { $best ne "" && $row_cost >= [lindex $best 0] } {
      break
    }
    lassign [dict get $::spare_rows $id] row_x0 row_y0 row_x1 row_y1 site orient taken
    set edge $row_x0
    set gaps {}
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if { $x0 > $edge } {
        lappend gaps [list $edge $x0]
      }
      set edge [expr { max($edge, $x1) }]
    }
    if { $edge < $row_x1 } {
      lappend gaps [list $edge $row_x1]
    }
    set want [expr { $tx - $width / 2.0 }]
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set low [expr { $row_x0 + int(ceil(double($gap_x0 - $row_x0) / $site)) * $site }]
      set high [expr { $row_x0 + int(floor(double($gap_x1 - $width - $row_x0) / $site)) * $site }]
      if { $high < $low } {
        continue
      }
      set x [expr { $row_x0 + round(($want - $row_x0) / $site) * $site }]
      set x [expr { min(max($x, $low), $high) }]
      set cost [expr { abs($x + $width / 2.0 - $tx) + $row_cost }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $id $x $row_y0 $orient]
      }
    }
  }
  return $best
}

proc spare_place { inst tx ty } {
  set width [[$inst getMaster] getWidth]
  set spot [spare_spot $width $tx $ty]
  if { $spot eq "" } {
    utl::error FLW 184 "no free site left for [$inst getName]"
  }
  lassign $spot cost id x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lassign [dict get $::spare_rows $id] row_x0 row_y0 row_x1 row_y1 site row_orient taken
  lappend taken [list $x [expr { $x + $width }]]
  dict set ::spare_rows $id [list $row_x0 $row_y0 $row_x1 $row_y1 $site $row_orient $taken]
}

# Inputs tied low
# Every gate input and the flop's D; the flop's clock, scan enable and scan
# input are the design's.
proc spare_tied_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $name in {CLK SE SI} } {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# Cluster targets
# The grid spans the rows, which cover the slice's core and only the top's
# spine. A target on a bank, its halo or its pin strip moves to the nearest
# free site.
set region_x0 [tcl::mathfunc::min {*}[lmap edges $row_edges { lindex $edges 0 }]]
set region_y0 [tcl::mathfunc::min {*}[lmap edges $row_edges { lindex $edges 1 }]]
set region_x1 [tcl::mathfunc::max {*}[lmap edges $row_edges { lindex $edges 2 }]]
set region_y1 [tcl::mathfunc::max {*}[lmap edges $row_edges { lindex $edges 3 }]]
lassign $::env(SPARE_GRID) grid_columns grid_rows
set pitch_x [expr { double($region_x1 - $region_x0) / $grid_columns }]
set pitch_y [expr { double($region_y1 - $region_y0) / $grid_rows }]
set probe_width [[$db findMaster SDFHx1$spare_flavour] getWidth]
set targets {}
for { set grid_row 0 } { $grid_row < $grid_rows } { incr grid_row } {
  for { set column 0 } { $column < $grid_columns } { incr column } {
    set cluster [format c%02d [expr { $grid_row * $grid_columns + $column }]]
    set grid_x [expr { $region_x0 + ($column + 0.5) * $pitch_x }]
    set grid_y [expr { $region_y0 + ($grid_row + 0.5) * $pitch_y }]
    lassign [spare_spot $probe_width $grid_x $grid_y 1] cost id x y
    lappend targets [list $cluster $grid_x $grid_y \
      [expr { $x + $probe_width / 2.0 }] [expr { $y + [$tie_master getHeight] / 2.0 }]]
  }
}

# Timer spares
# Where SPARE_TIMER_CLOCK names a second clock, the cluster nearest the
# centroid of that clock's registers gets two more flops on it.
set timer_cluster ""
if { [info exists ::env(SPARE_TIMER_CLOCK)] && $::env(SPARE_TIMER_CLOCK) ne "" } {
  set timer_clock $::env(SPARE_TIMER_CLOCK)
  set timer_port [$block findBTerm $timer_clock]
  if { $timer_port eq "NULL" || [$timer_port getNet] eq "NULL" } {
    utl::error FLW 186 "$timer_clock drives nothing; timer spare flops can't be connected"
  }
  set timer_net [$timer_port getNet]
  set sum_x 0.0
  set sum_y 0.0
  set timer_registers 0
  foreach register [all_registers -clock $timer_clock -cells] {
    set box [[sta::sta_to_db_inst $register] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr timer_registers
  }
  if { $timer_registers == 0 } {
    utl::error FLW 187 "no registers on $timer_clock"
  }
  set centroid_x [expr { $sum_x / $timer_registers }]
  set centroid_y [expr { $sum_y / $timer_registers }]
  set nearest ""
  foreach target $targets {
    lassign $target cluster grid_x grid_y target_x target_y
    set distance [expr { hypot($target_x - $centroid_x, $target_y - $centroid_y) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set timer_cluster $cluster
    }
  }
  puts [format "spare timer flops: %d registers on %s around %.2f %.2f, cluster %s %.2f um away" \
    $timer_registers $timer_clock [expr { $centroid_x / $dbu }] [expr { $centroid_y / $dbu }] \
    $timer_cluster [expr { $nearest / $dbu }]]
}

# Cells of each cluster
set spares 0
set ties 0
set kept {}
foreach target $targets {
  lassign $target cluster grid_x grid_y target_x target_y
  set content {}
  foreach {type count} $spare_content {
    for { set index 0 } { $index < $count } { incr index } {
      lappend content $type ${type}_$index $clock_net
    }
  }
  if { $cluster eq $timer_cluster } {
    lappend content SDFHx1 SDFHx1_tmr_0 $timer_net SDFHx1 SDFHx1_tmr_1 $timer_net
  }

  set tie_net NULL
  set tie_loads $tie_fanout
  set tie_index 0
  set cells {}
  foreach {type suffix flop_clock} $content {
    set master [$db findMaster $type$spare_flavour]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    foreach iterm [spare_tied_pins $inst] {
      if { $tie_loads == $tie_fanout } {
        set name spare_${cluster}_tie_$tie_index
        set tie [odb::dbInst_create $block $tie_master $name]
        # A net named like its tie cell makes the extraction's inner nodes
        # (NET:N) read as pins of that cell, and the timer drops them.
        set tie_net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
        foreach output [$tie getITerms] {
          if { [$output isOutputSignal] } {
            $output connect $tie_net
          }
        }
        spare_place $tie $target_x $target_y
        lappend cells $tie
        lappend kept $tie $tie_net
        set tie_loads 0
        incr tie_index
        incr ties
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if { [string match SDF* $type] } {
      [$inst findITerm CLK] connect $flop_clock
      [$inst findITerm SE] connect $scan_enable
    } else {
      lappend kept $inst
    }
    spare_place $inst $target_x $target_y
    lappend cells $inst
    incr spares
  }

  set x0 ""
  foreach inst $cells {
    set box [$inst getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    lassign [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]] x0 y0 x1 y1
  }
  puts [format "spare cluster %s: grid %.2f %.2f, centre %.2f %.2f, %.2f x %.2f um, %d cells, %d ties" \
    $cluster [expr { $grid_x / $dbu }] [expr { $grid_y / $dbu }] \
    [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }] \
    [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }] \
    [llength $cells] $tie_index]
}

# Supplies before dont_touch
# Global connection skips a dont_touch cell, and its supply pins would stay
# open.
global_connect

# Gates, ties and tie nets kept as wired
# The flops stay free, because the tree builder can't hang a dont_touch flop
# on the tree, and repair must reach their scan inputs.
foreach object $kept {
  $object setDoNotTouch 1
}
puts "spare cells: [llength $targets] clusters, $spares spares, $ties ties, $blocked blocking objects"
