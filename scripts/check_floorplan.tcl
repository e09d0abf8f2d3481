# Placed slice against its floorplan and scan targets

# The outline is set for 53% after routing. In Release 1.0 clock and hold
# buffers added 11% to the placed area, so the placed design had to lie near
# 53 / 1.11 = 47.6%, and Release 1.3's spare clusters moved that window up
# by their 0.5% of the core (47.1 to 49.1%). Since Release 1.1 took most hold
# cells out, routing adds far less: 2.3% on Release 1.4's slice rebuilt from
# its commit (5,741 to 5,875 um2) and 2.4% on the 1.0 GHz trial (5,726 to
# 5,866 um2, trial_1000_01). With the larger, 53% after routing allows
# 53 / 1.024 = 51.7% placed, which leaves speed fixes 3.2 points of the core
# (377 um2) over the trial's 48.5%.
set utilization_range {47.1 51.7}
set aspect_ratio 1.6
set die_margin_max 1.5
set chain_count 8
set scan_enable_fanout_max 64
set bank_orientations {MY R0 MY R0}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict { ok text } {
  global failures
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# Flow settings
verdict [expr { $::env(MAX_ROUTING_LAYER) eq "M6" }] "top routing layer $::env(MAX_ROUTING_LAYER) (M6)"
verdict [expr { $::env(MIN_ROUTING_LAYER) eq "M2" }] "bottom routing layer $::env(MIN_ROUTING_LAYER) (M2)"
set ratio [expr { double([$core dx]) / [$core dy] }]
verdict [expr { abs($ratio - $aspect_ratio) < 0.01 }] \
  "core [um [$core dx]] x [um [$core dy]] um, aspect ratio [format %.3f $ratio] ($aspect_ratio)"
set margins [list [expr { [$core xMin] - [$die xMin] }] [expr { [$core yMin] - [$die yMin] }] \
  [expr { [$die xMax] - [$core xMax] }] [expr { [$die yMax] - [$core yMax] }]]
verdict [expr { [tcl::mathfunc::max {*}$margins] <= $die_margin_max * $dbu }] \
  "die margin at most [um [tcl::mathfunc::max {*}$margins]] um ($die_margin_max)"

# Utilization
set cell_area 0
set macro_area 0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
verdict [expr { $unplaced == 0 }] "$unplaced instances unplaced"
verdict [expr { $utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1] }] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), range %s" $utilization \
    [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] $utilization_range]

# Banks
set banks {}
foreach inst $macros {
  lappend banks [list [[$inst getBBox] xMin] $inst]
}
set banks [lsort -integer -index 0 $banks]
verdict [expr { [llength $banks] == 4 }] "[llength $banks] context banks (4)"
set channel [expr { round($::env(BANK_PIN_CHANNEL) * $dbu) }]
foreach entry $banks orient $bank_orientations index {0 1 2 3} {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  verdict [expr { [$inst getOrient] eq $orient }] "[$inst getName] orientation [$inst getOrient] ($orient)"
  verdict [expr { [$core yMax] - [$box yMax] < 0.1 * $dbu }] "[$inst getName] on the north edge"
  verdict [$inst isFixed] "[$inst getName] fixed"
  if { $index % 2 == 1 } {
    set gap [expr { [$box xMin] - [[[lindex $banks [expr { $index - 1 }] 1] getBBox] xMax] }]
    verdict [expr { $gap == $channel }] "pin channel west of [$inst getName] [um $gap] um ($::env(BANK_PIN_CHANNEL))"
  }
}
verdict [expr { [[[lindex $banks 0 1] getBBox] xMin] == [$core xMin] \
  && [[[lindex $banks end 1] getBBox] xMax] == [$core xMax] }] "outer banks flush with the west and east core edges"

# Keep-outs around the banks
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  foreach cell [$block getInsts] {
    if { ![[$cell getMaster] isBlock] && [$keepout overlaps [[$cell getBBox] getBox]] } {
      set cell_box [[$cell getBBox] getBox]
      if { [$cell_box xMax] > [$keepout xMin] && [$cell_box xMin] < [$keepout xMax] \
           && [$cell_box yMax] > [$keepout yMin] && [$cell_box yMin] < [$keepout yMax] } {
        incr intruders
      }
    }
  }
}
verdict [expr { $intruders == 0 }] "$intruders cells inside the bank keep-outs"

# M6 bands
set m6 [$tech findLayer M6]
set track_pitch [$m6 getPitch]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M6" } {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set band_tracks 0
set full_width 1
foreach band $bands {
  incr band_tracks [expr { ([lindex $band 1] - [lindex $band 0] + $track_pitch / 2) / $track_pitch }]
  if { [lindex $band 2] > [$core xMin] || [lindex $band 3] < [$core xMax] } {
    set full_width 0
  }
}
set core_tracks [expr { [$core dy] / $track_pitch }]
set share [expr { 100.0 * $band_tracks / $core_tracks }]
verdict [expr { $share >= 100.0 / 3 }] [format "M6 band share %.1f%% (%d of %d tracks, at least a third)" $share $band_tracks $core_tracks]
verdict $full_width "M6 bands span the core width"
set spacing_ok 1
for { set i 1 } { $i < [llength $bands] } { incr i } {
  set step [expr { [lindex $bands $i 0] - [lindex $bands [expr { $i - 1 }] 0] }]
  if { $i == 1 } {
    set period $step
  } elseif { $step != $period } {
    set spacing_ok 0
  }
}
verdict [expr { [llength $bands] > 1 && $spacing_ok }] "[llength $bands] M6 bands, one in each strap period"
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { [$shape isVia] || [[$shape getTechLayer] getName] ne "M6" } {
      continue
    }
    foreach band $bands {
      if { [$shape yMax] > [lindex $band 0] && [$shape yMin] < [lindex $band 1] } {
        incr crossing
      }
    }
  }
}
verdict [expr { $crossing == 0 }] "$crossing slice M6 wires inside a band"

# Bands left open in the abstract
set lef [open $::env(CHECK_LEF)]
set in_obs 0
set layer ""
set closed {}
foreach line [split [read $lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obs 1 }
    LAYER { set layer [lindex $words 1] }
    END { set in_obs 0 }
    RECT {
      if { $in_obs && $layer eq "M6" } {
        lappend closed [list [expr { round([lindex $words 2] * $dbu) }] [expr { round([lindex $words 4] * $dbu) }]]
      }
    }
  }
}
close $lef
set closed [lsort -integer -index 0 $closed]
set openings {}
set reach [$die yMin]
foreach rect $closed {
  if { [lindex $rect 0] > $reach } {
    lappend openings [list $reach [lindex $rect 0]]
  }
  set reach [tcl::mathfunc::max $reach [lindex $rect 1]]
}
if { $reach < [$die yMax] } {
  lappend openings [list $reach [$die yMax]]
}
set band_edges [lmap band $bands { lrange $band 0 1 }]
verdict [expr { $openings eq $band_edges }] \
  "abstract leaves [llength $openings] M6 openings, at the [llength $bands] bands"

# Pin edges
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [string match in_* $name] } {
    set ok [expr { [$box xMin] == [$die xMin] && $y <= $middle_y }]
    set edge "west, south half"
  } elseif { [string match out_* $name] } {
    set ok [expr { [$box xMax] == [$die xMax] && $y <= $middle_y }]
    set edge "east, south half"
  } else {
    set ok [expr { [$box yMin] == [$die yMin] }]
    set edge south
  }
  if { !$ok } {
    lappend misplaced "$name (not on the $edge edge)"
  }
}
verdict [expr { [llength $misplaced] == 0 }] "pin edges: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [expr { abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
verdict [expr { $clock_offset < $dbu }] "clk [um $clock_offset] um from the middle of the south edge"

# Scan chains
# A chain is followed from scan_in through SI pins, and through any buffer or
# inverter that repair put on it (it may hang a stage on a buffered tree of
# the functional net), to scan_out.
proc next_stage { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chained 0
set chain_faults {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set ended ""
  while { 1 } {
    set stages [next_stage $net]
    if { [llength $stages] != 1 } {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $stages] next stages)"
      break
    }
    lassign [lindex $stages 0] kind object
    if { $kind eq "port" } {
      set ended [$object getName]
      break
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } {
      lappend chain_faults "chain $chain: [$object getName] drives nothing"
      break
    }
  }
  if { $ended ne "" && $ended ne "scan_out\[$chain\]" } {
    lappend chain_faults "chain $chain ends on $ended"
  }
  if { $last ne "" && [string match *stage_first* [$last getName]] } {
    lappend chain_faults "chain $chain ends on a synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
set plain_flops 0
set free_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|SDFL)} $master] } {
    incr plain_flops
  }
}
verdict [expr { [llength $chain_faults] == 0 }] "scan chains traced: [join $chain_faults {; }]"
verdict [expr { $chained == $scan_flops && $plain_flops == 0 }] \
  "$chained of $scan_flops scan flops on the $chain_count chains, $plain_flops flops without scan"
if { [llength $lengths] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  verdict [expr { $spread <= 2 }] "chain lengths $lengths"
}

# Scan enable tree
proc tree_fanout { net } {
  set loads 0
  set widest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set widest [tcl::mathfunc::max $widest [tree_fanout [$output getNet]]]
        }
      }
    }
  }
  return [tcl::mathfunc::max $loads $widest]
}
set widest [tree_fanout $scan_enable]
verdict [expr { $widest <= $scan_enable_fanout_max }] \
  "scan_en tree, largest fanout $widest (at most $scan_enable_fanout_max)"

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
