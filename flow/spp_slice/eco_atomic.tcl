# Atomic-length ECO on the routed slice

set ::clock_tree_built 1
set modes {func shift capture}

# Libraries
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_NETS)

# Coupling counts twice at the slow corner and not at all at the fast one,
# as in the slice's hold ECO after routing and in the coupling check.
proc read_extraction { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow -coupling_reduction_factor 2 $spef
  read_spef -corner fast -coupling_reduction_factor 0 $spef
}

proc read_mode { mode } {
  set ::env(SDC_MODE) $mode
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

proc report_modes { label } {
  set worst {}
  foreach mode $::modes {
    read_mode $mode
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      puts [format "%s %s %s: worst slack %.2f ps" $label $mode $side $slack]
      lappend worst $slack
    }
  }
  read_mode func
  foreach side {max min} {
    report_checks -path_delay $side -through [get_nets $::atomic_fault_net] -format full_clock_expanded
  }
  return [tcl::mathfunc::min {*}$worst]
}

read_extraction atomic_before
report_modes before

# Cells and masters as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# Fill cells by row, in order of x
proc fill_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match {DECAP*} $master] || [string match {FILLER*} $master]}]
}

set fill_rows {}
foreach inst [$block getInsts] {
  if { [fill_cell $inst] } {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

# A new cell goes into the run of abutting fill cells nearest to (x, y)
# whose widths add up to its own, so that no other cell moves. The fill
# cells of that run are removed.
set removed_fill {}
proc place_in_fill { inst x y } {
  global fill_rows removed_fill block
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {row cells} $fill_rows {
    set row_cost [expr {abs($row - $y)}]
    if { $best_cost ne {} && $row_cost >= $best_cost } {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] start
      set cost [expr {$row_cost + abs($start - $x)}]
      if { $best_cost ne {} && $cost >= $best_cost } {
        continue
      }
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $cells $last] cell_x cell_width
        if { $cell_x != $end } {
          break
        }
        set end [expr {$end + $cell_width}]
        if { $end - $start >= $width } {
          break
        }
      }
      if { $end - $start == $width } {
        set best [list $row $first $last]
        set best_cost $cost
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 280 "no run of fill cells for [$inst getName]"
  }
  lassign $best row first last
  set cells [dict get $fill_rows $row]
  set start [lindex $cells $first 0]
  set orient [[$block findInst [lindex $cells $first 2]] getOrient]
  foreach cell [lrange $cells $first $last] {
    set fill [$block findInst [lindex $cell 2]]
    lappend removed_fill "[lindex $cell 2] [[$fill getMaster] getName]"
    odb::dbInst_destroy $fill
  }
  dict set fill_rows $row [lreplace $cells $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}

# Centre of the pins already on a net
proc net_center { net_name } {
  set net [$::block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { $xs eq {} } {
    utl::error FLW 281 "net $net_name has no pins"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc average_point { points } {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Cells are named eco_ and their nets atomic_, since a Verilog netlist
# cannot give a cell and a net one name.
proc new_cell { name master connections } {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  if { $inst eq "NULL" } {
    utl::error FLW 282 "cannot create $name ($master)"
  }
  dict for {pin net_name} $connections {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Routes are kept from here on, and only changed nets are routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The fault's loads move behind the new OR gate
set fault_net [$block findNet $atomic_fault_net]
set fault_loads {}
foreach iterm [$fault_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  lappend fault_loads $iterm
}
set fault_point [net_center $atomic_fault_net]

# Any length but 8: one of the other 31 bits set, or bit 3 clear. The weak
# xp cells stay barred here as in the rest of the flow.
set bit3 [lindex $atomic_length_nets 3]
set bit3_inverted [new_cell atomic_length_bit3 INVx1_ASAP7_75t_L \
  [dict create A $bit3 Y atomic_length_bit3]]
place_in_fill $bit3_inverted {*}[net_center $bit3]
set inputs [list [list atomic_length_bit3 {*}[net_center $bit3]]]
for {set bit 0} {$bit < 32} {incr bit} {
  if { $bit != 3 } {
    set net [lindex $atomic_length_nets $bit]
    lappend inputs [list $net {*}[net_center $net]]
  }
}
set inputs [lsort -real -index 1 $inputs]
set changed_nets [list $atomic_fault_net {*}$atomic_length_nets {*}$atomic_opcode_nets atomic_length_bit3]
set group_nets {}
for {set group 0} {$group < 8} {incr group} {
  set connections {}
  set points {}
  foreach member [lrange $inputs [expr {4 * $group}] [expr {4 * $group + 3}]] pin {A B C D} {
    dict set connections $pin [lindex $member 0]
    lappend points [lrange $member 1 2]
  }
  dict set connections Y atomic_length_any$group
  set inst [new_cell atomic_length_any$group OR4x1_ASAP7_75t_L $connections]
  place_in_fill $inst {*}[average_point $points]
  lappend group_nets atomic_length_any$group
  lappend changed_nets atomic_length_any$group
}

foreach half {0 1} {
  set connections {}
  set points {}
  foreach net [lrange $group_nets [expr {4 * $half}] [expr {4 * $half + 3}]] pin {A B C D} {
    dict set connections $pin $net
    lappend points [net_center $net]
  }
  dict set connections Y atomic_length_wrong$half
  set inst [new_cell atomic_length_wrong$half OR4x1_ASAP7_75t_L $connections]
  place_in_fill $inst {*}[average_point $points]
  lappend changed_nets atomic_length_wrong$half
}

# Refused atomic: opcode 3 and a wrong length
set refused [new_cell atomic_refused OA211x2_ASAP7_75t_L \
  [dict create A1 atomic_length_wrong0 A2 atomic_length_wrong1 \
    B [lindex $atomic_opcode_nets 0] C [lindex $atomic_opcode_nets 1] Y atomic_refused]]
place_in_fill $refused {*}[average_point [list [net_center atomic_length_wrong0] \
  [net_center atomic_length_wrong1] [net_center [lindex $atomic_opcode_nets 0]] $fault_point]]

set fault [new_cell atomic_fault OR2x2_ASAP7_75t_L \
  [dict create A $atomic_fault_net B atomic_refused]]
set fault_out [odb::dbNet_create $block atomic_fault]
foreach iterm $fault_loads {
  $iterm disconnect
  $iterm connect $fault_out
}
[$fault findITerm Y] connect $fault_out
place_in_fill $fault {*}$fault_point
lappend changed_nets atomic_refused atomic_fault
global_connect

# Wires of the changed nets
proc route_again { net_names } {
  set count 0
  foreach name [lsort -unique $net_names] {
    set net [$::block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc route_changed { label } {
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/atomic_${label}_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  if { ![file exists $drc] || [file size $drc] > 0 } {
    utl::error FLW 283 "router violations left after the ECO, see $drc"
  }
}

puts "atomic ECO: [llength $removed_fill] fill cells removed"
puts "atomic ECO: [route_again $changed_nets] nets routed again"
check_placement -verbose
route_changed logic
read_extraction atomic_logic
report_modes logic

# Repair that the new cells need, in every mode. Its options keep it to
# added buffers and hold cells, which are placed in fill like the logic.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
foreach mode $modes {
  read_mode $mode
  repair_timing -setup -setup_margin 0 {*}$::env(ECO_SETUP_OPTIONS)
}
unset_dont_use $::env(HOLD_CELLS)
foreach mode $modes {
  read_mode $mode
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
}
set_dont_use $::env(HOLD_CELLS)

set repair_cells {}
set repair_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] && ![string match eco_atomic_* $name] } {
    lappend repair_cells $inst
  } elseif { [dict exists $routed $name] && [dict get $routed $name] ne [[$inst getMaster] getName] } {
    lappend repair_cells $inst
  }
}
puts "atomic ECO: [llength $repair_cells] cells added or resized by repair"
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend repair_nets [$net getName]
    }
  }
  if { ![dict exists $routed [$inst getName]] } {
    lassign [$inst getLocation] x y
    place_in_fill $inst $x $y
  }
}
global_connect
if { $repair_cells ne {} } {
  puts "atomic ECO: [route_again $repair_nets] nets routed again after repair"
  check_placement -verbose
  route_changed repair
  read_extraction atomic_repair
} else {
  global_route -end_incremental
}
set worst [report_modes after]

puts "atomic ECO: fill cells removed: [llength $removed_fill]"
foreach fill $removed_fill {
  puts "  removed $fill"
}
if { $worst < 0 } {
  utl::error FLW 284 "timing misses after the ECO"
}
write_db $::env(ECO_OUT)
