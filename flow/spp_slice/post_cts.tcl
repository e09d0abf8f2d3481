# Banks hung on the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register-tree leaves
# A leaf is a net that drives flop clock pins, reached from the bank's old
# net through buffers and inverters alone, with an even count of inversions.
# Nets behind clock gates are left out, since the banks are never gated.
proc tree_leaves { net inversions } {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] || [string match DFF* $master] } {
      set drives_flops 1
      continue
    }
    set step -1
    if { [regexp {^(BUF|HB)} $master] } {
      set step 0
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      set step 1
    }
    if { $step < 0 } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend leaves {*}[tree_leaves [$output getNet] [expr { $inversions + $step }]]
      }
    }
  }
  if { $drives_flops && $inversions % 2 == 0 } {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Each bank gets a buffer of its own at its clock pin, fed BANK_CLOCK_LEVELS
# levels above the nearest leaf (2: one level above the leaf driver). The
# banks need 50 ps of hold at every corner, so they are clocked ahead of the
# flops around them, and the tree gives back that hold rather than a string
# of delay cells on every bank input.
set levels_up $::env(BANK_CLOCK_LEVELS)

set bank_index 0
foreach entry $::bank_clock_pins {
  lassign $entry inst_name net_name
  set bank [$block findInst $inst_name]
  set leaves [tree_leaves [$block findNet $net_name] 0]
  if { [llength $leaves] == 0 } {
    utl::error FLW 151 "no register-tree leaf under $net_name for $inst_name"
  }

  lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set best_driver $driver
    }
  }

  set leaf_buffer [$best_driver getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  for { set level 1 } { $level < $levels_up } { incr level } {
    set driver [driver_of $feed]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_bank_$bank_index"]
  set bank_net [odb::dbNet_create $block "clknet_bank_$bank_index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_net
  [$bank findITerm clk] connect $bank_net

  # Put at the pin, the legalizer then moves it just outside the bank's halo.
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) - [[$buffer getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock from %s on %s, above %s, which is %.1f um from the pin" $inst_name \
    [$buffer getName] [$feed getName] [$leaf_buffer getName] [expr { double($best_distance) / $dbu }]]
  incr bank_index
}
global_connect
detailed_placement

# Scan chains in the order of the built tree, ahead of hold repair
set scan_chains {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  lappend scan_chains $chain
}
set ::scan_order_groups [list $scan_chains]
source $::env(SLICE_FLOW_DIR)/scan_order.tcl

# Port budgets against the built tree
# The flow dropped SDC_FILE after the floorplan, so the constraints are read
# again from SLICE_SDC_FILE. With clock_tree_built set, the port delays take
# a reference pin at the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree evened out with the banks on it
# The hook holds the router's own command for this. Without it the ungated
# branches reach the slow corner's flops up to 30 ps after the gated ones.
source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -placement

# Setup first, then hold with the hold cells freed for it alone
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
