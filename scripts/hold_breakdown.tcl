# Hold cell breakdown of a layout

# Runs in the router's session on HOLD_DB at HOLD_CORNER
set corner [expr { [info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast" }]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
# Short report to HOLD_OUT, echoed to the log
set out [open $::env(HOLD_OUT) w]
proc say { text } {
  puts $text
  puts $::out $text
}

# Hold cells are the repair's own (hold<N>) and any HB* instance. The flow
# keeps HB cells out of everything but hold repair, which also resizes port
# buffers into them. Spare cells (spare_*) are never counted as repair.
proc is_hold_cell { inst } {
  if { [string match spare_* [$inst getName]] } {
    return 0
  }
  return [expr { [regexp {^hold[0-9]+$} [$inst getName]] \
    || [string match HB* [[$inst getMaster] getName]] }]
}

# Load pin class
# A block that is not an SRAM bank is a hardened slice, found only at the top.
proc pin_class { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if { [$master isBlock] } {
    return [expr { [string match fakeram* $name] ? "bank" : "block" }]
  }
  if { [string match SDF* $name] || [string match DFF* $name] } {
    if { $pin eq "SI" } {
      return SI
    }
    if { $pin eq "D" } {
      return D
    }
  }
  return logic
}

# Load classes through hold cells
proc reached { net } {
  set classes {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend classes port
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_hold_cell $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend classes {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend classes [pin_class $iterm]
    }
  }
  return [lsort -unique $classes]
}

# Hold cells by cell and by load class
set dbu [$block getDbUnitsPerMicron]
set count 0
set resized 0
set area 0.0
set by_cell [dict create]
set by_class [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![is_hold_cell $inst] } {
    continue
  }
  lappend hold_cells $inst
  set master [$inst getMaster]
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set area [expr { $area + $cell_area }]
  incr count
  dict incr by_cell [$master getName]
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    incr resized
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "" } {
    set class unloaded
  } else {
    set classes [reached $output]
    if { [llength $classes] == 0 } {
      set class unloaded
    } elseif { [llength $classes] > 1 } {
      set class mixed
    } else {
      set class [lindex $classes 0]
    }
  }
  dict incr by_class $class
}

# Hold cell strings
# From every hold cell that no other hold cell drives, we count the longest
# run of hold cells in a row and lump runs of 4 or more together.
proc string_depth { inst } {
  set deepest 0
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] && [is_hold_cell [$iterm getInst]] } {
        set deepest [expr { max($deepest, [string_depth [$iterm getInst]]) }]
      }
    }
  }
  return [expr { $deepest + 1 }]
}
set strings [dict create]
foreach inst $hold_cells {
  set head 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] && [is_hold_cell [$driver getInst]] } {
          set head 0
        }
      }
    }
  }
  if { $head } {
    dict incr strings [expr { min([string_depth $inst], 4) }]
  }
}

# Shift hops
# Each scan input is traced back through buffers and hold cells to its
# launching flop, and the two flops' leaf nets are compared.
set hops [dict create same 0 same_held 0 apart 0 apart_held 0]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set held 0
  set launcher ""
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match SDF* $master] } {
      set launcher $driver
      break
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      break
    }
    if { [is_hold_cell $driver] } {
      set held 1
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $launcher eq "" } {
    continue
  }
  set kind [expr { [[$launcher findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "apart" }]
  dict incr hops $kind
  if { $held } {
    dict incr hops ${kind}_held
  }
}

# Core cell area, spares apart
set cells 0
set cell_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Report
say "layout: $::env(HOLD_DB)"
say [format "standard cells (core, no fill, taps, ties or spares): %d, %.1f um2, and %d spares" \
  $cells $cell_area $spares]
say [format "hold cells: %d, %.1f um2 (%.1f%% of the cell area)" $count $area \
  [expr { $cells > 0 ? 100.0 * $area / $cell_area : 0 }]]
say "  of which other cells resized into hold cells: $resized"
foreach class {SI D logic bank block port mixed unloaded} {
  if { [dict exists $by_class $class] } {
    say [format "  before %-8s %6d" $class [dict get $by_class $class]]
  }
}
say [format "shift hops: %d on one leaf net (%d with hold cells), %d across leaf nets (%d with hold cells)" \
  [dict get $hops same] [dict get $hops same_held] [dict get $hops apart] [dict get $hops apart_held]]
foreach length {1 2 3 4} {
  if { [dict exists $strings $length] } {
    say [format "  strings of %s in a row %6d" [expr { $length == 4 ? "4 or more" : $length }] \
      [dict get $strings $length]]
  }
}
foreach cell [lsort [dict keys $by_cell]] {
  say [format "  cell %-24s %6d" $cell [dict get $by_cell $cell]]
}

# Hold without the added cells
# Only the repair's hold<N> cells are removed. Resized cells stay as they are.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set names {}
foreach inst $hold_cells {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend names [$inst getName]
  }
}
# remove_buffers with no names strips every buffer, the clock tree included.
if { [llength $names] > 0 } {
  remove_buffers {*}$names
}
estimate_parasitics -placement

# Endpoint class, as for load pins
proc end_class { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [get_property $pin instance]
  set ref [get_property $inst ref_name]
  if { [string match fakeram* $ref] } {
    return bank
  }
  if { [get_property $inst is_macro] } {
    return block
  }
  set name [get_property $pin lib_pin_name]
  if { [string match SDF* $ref] || [string match DFF* $ref] } {
    if { $name eq "SI" } {
      return SI
    }
    if { $name eq "D" } {
      return D
    }
  }
  return logic
}

# Failing ends, three worst per class
set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  set class [end_class $pin]
  dict incr failing $class
  set slack [get_property $path slack]
  if { [dict exists $worst $class] && [llength [dict get $worst $class]] >= 3 } {
    continue
  }
  dict lappend worst $class [list $slack [get_full_name $pin] \
    [get_full_name [get_property $path startpoint]]]
}
say "hold at $corner with the added hold cells taken out (placement estimate):"
foreach class {SI D logic bank block port} {
  if { ![dict exists $failing $class] } {
    say [format "  %-6s no ends under 0 ps" $class]
    continue
  }
  say [format "  %-6s %6d ends under 0 ps, worst:" $class [dict get $failing $class]]
  foreach entry [dict get $worst $class] {
    lassign $entry slack end start
    say [format "    %8.1f ps  %s <- %s" $slack $end $start]
  }
}
close $out

# Optional limits, checked once the report is written. HOLD_MAX_CELLS needs
# HOLD_MAX_AREA (um2) as well.
if { [info exists ::env(HOLD_MAX_CELLS)] && $::env(HOLD_MAX_CELLS) ne "" } {
  set verdict [format "%d hold cells of at most %d, %.1f um2 of at most %.1f um2" \
    $count $::env(HOLD_MAX_CELLS) $area $::env(HOLD_MAX_AREA)]
  if { $count > $::env(HOLD_MAX_CELLS) || $area > $::env(HOLD_MAX_AREA) } {
    puts "HOLD CELLS FAIL: $verdict"
    exit 1
  }
  puts "HOLD CELLS PASS: $verdict"
}
