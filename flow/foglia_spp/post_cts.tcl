# Key banks on the register tree, slice branches balanced, timing repaired

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Register-tree leaves under a net: nets that drive flop clock pins through
# buffers alone. Nets behind clock gates are left out, since the banks are
# never gated.
proc tree_leaves { net } {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match SDF* $master] || [string match DFF* $master] } {
      set drives_flops 1
    } elseif { [string match BUF* $master] } {
      set output [[$iterm getInst] findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    }
  }
  if { $drives_flops } {
    lappend leaves $net
  }
  return $leaves
}

# Key banks
# Each bank gets a buffer of its own, fed KEY_BANK_CLOCK_LEVELS levels above
# the leaf nearest to its clock pin (1: the leaf driver's input net), so that
# it is clocked level with the crossbar's flops or ahead of them. The buffer is a trunk cell, because a leaf-sized one on
# the bank's 20 fF clock pin came out 30 ps late.
set bank_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set root_net [$block findNet clknet_clock_top_root]
set leaves [tree_leaves $root_net]
if { [llength $leaves] == 0 } {
  utl::error FLW 251 "no register-tree leaf under [$root_net getName]"
}
set bank_index 0
foreach name $::key_bank_clock_pins {
  set bank [$block findInst $name]
  lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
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
  for { set level 1 } { $level < $::env(KEY_BANK_CLOCK_LEVELS) } { incr level } {
    set driver [driver_of $feed]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $bank_master "clock_key_bank_$bank_index"]
  set bank_net [odb::dbNet_create $block "clknet_key_bank_$bank_index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_net
  [$bank findITerm clk] connect $bank_net
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED

  # The bank buffer and its wire land on a net that the tree builder sized
  # for leaf buffers alone, so its driver takes the bank buffer's size.
  set feed_driver [[driver_of $feed] getInst]
  set sizes $::env(CTS_BUF_LIST)
  if { [lsearch $sizes [[$feed_driver getMaster] getName]] < [lsearch $sizes $::env(CLOCK_TRUNK_CELL)] } {
    puts "[$feed_driver getName]: [[$feed_driver getMaster] getName] resized to $::env(CLOCK_TRUNK_CELL) for the bank"
    $feed_driver swapMaster $bank_master
  }
  puts [format "%s: clock from %s on %s, beside %s, %.1f um from the pin" $name \
    [$buffer getName] [$feed getName] [$leaf_buffer getName] [expr { double($best_distance) / $dbu }]]
  incr bank_index
}

# Gated branches
# The builder starts each gated branch with a small buffer behind the ICGx1,
# and those branches ended about 20 ps behind the ungated leaves once
# routed. That first buffer takes CLOCK_GATE_BUFFER.
set sizes $::env(CTS_BUF_LIST)
set gate_buffer [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  foreach iterm [$gated getITerms] {
    set load [$iterm getInst]
    set load_name [[$load getMaster] getName]
    if { [$iterm isInputSignal] && [string match BUF* $load_name]
         && [lsearch $sizes $load_name] < [lsearch $sizes $::env(CLOCK_GATE_BUFFER)] } {
      $load swapMaster $gate_buffer
    }
  }
}
global_connect
detailed_placement

# Slice branches against the top's flops
# A slice pin must see the clock one slice insertion delay before the top's
# flops. Arrivals are taken midway between early and late at the slow
# corner, and the slice's delay midway between the min and max clock-tree-path
# tables of its slow view, at the slew that its pin sees. A view written
# before the slice tree was built has none, and the slice flow's reported
# figure stands in.
source $::env(TOP_FLOW_DIR)/slice_latency.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  if { [string match *spp_slice* [file tail $lib]] } {
    set slice_view $lib
  }
}
set_propagated_clock [all_clocks]

# Rising-edge arrival at the slow corner, midway between early and late
proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr { ($early + $late) / 2.0 }]
}

proc clock_offset { slice_view } {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set total [expr { $total + [slow_arrival $pin] }]
    incr count
  }
  set flop_mean [expr { $total / $count }]
  set slice_total 0.0
  foreach index {0 1 2 3} {
    set pin [get_pins u_slice_$index/clk]
    set slew [get_property $pin slew_max_rise]
    set latency [expr { ([slice_clock_latency $slice_view min $slew] \
      + [slice_clock_latency $slice_view max $slew]) / 2.0 }]
    if { $latency <= 0 } {
      set latency $::env(SLICE_INSERTION_DELAY)
    }
    set slice_total [expr { $slice_total + [slow_arrival $pin] + $latency }]
  }
  set slice_mean [expr { $slice_total / 4 }]
  puts [format "top flops %.1f ps, slice flops %.1f ps (pin %.1f ps, slice latency %.1f ps)" \
    $flop_mean $slice_mean [slow_arrival $pin] $latency]
  return [expr { $slice_mean - $flop_mean }]
}

# The front stage in each slice branch is resized first, because a delay
# stage moves the slices by about 29 ps. Each size in the buffer list is tried
# and the one nearest the aim is kept.
proc trim_front_stages { slice_view target } {
  set block [ord::get_db_block]
  set best_offset ""
  foreach size $::env(CTS_BUF_LIST) {
    set master [[ord::get_db] findMaster $size]
    foreach index {0 1 2 3} {
      set stage [$block findInst clock_slice_$index]
      $stage setDoNotTouch 0
      $stage swapMaster $master
      $stage setDoNotTouch 1
    }
    set offset [expr { [clock_offset $slice_view] - $target }]
    if { $best_offset eq "" || abs($offset) < abs($best_offset) } {
      set best_size $size
      set best_offset $offset
    }
  }
  foreach index {0 1 2 3} {
    set stage [$block findInst clock_slice_$index]
    $stage setDoNotTouch 0
    $stage swapMaster [[ord::get_db] findMaster $best_size]
    $stage setDoNotTouch 1
  }
  puts "slice front stages: $best_size"
  return [expr { [clock_offset $slice_view] - $target }]
}

# What is left is matched by delay stages, a late slice branch by one below
# the top root and an early one by one in front of each slice pin. The aim is
# CLOCK_BALANCE_TARGET rather than zero, because these placement estimates put
# the register tree about 8 ps later against the slice branches than
# extraction does once the top is routed.
set delay_cell $::env(CLOCK_DELAY_CELL)
set target $::env(CLOCK_BALANCE_TARGET)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set offset [trim_front_stages $slice_view $target]
for { set step 0 } { $step < $::env(CLOCK_BALANCE_STEPS) } { incr step } {
  if { $offset > $tolerance } {
    insert_buffer -buffer_cell $delay_cell -net clknet_clock_top_root \
      -buffer_name clock_top_delay_$step -net_name clknet_clock_top_delay_$step
  } elseif { $offset < -$tolerance } {
    foreach index {0 1 2 3} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_slice_$index/clk] \
        -buffer_name clock_slice_${index}_delay_$step -net_name clknet_clock_slice_${index}_delay_$step
    }
  } else {
    break
  }
  set last_offset $offset
  set offset [trim_front_stages $slice_view $target]
  if { $offset * $last_offset < 0 } {
    incr step
    break
  }
}
puts [format "slice flops against top flops: %+.1f ps from the aim of %+.1f ps after %d steps" \
  $offset $target $step]
detailed_placement

# Scan chains in the order of the built tree, ahead of hold repair: the core
# chains share their flops out among them, the timer chain keeps its own.
set core_chains {}
for { set chain 0 } { $chain < $::env(CORE_SCAN_CHAINS) } { incr chain } {
  lappend core_chains [expr { $::env(FIRST_SCAN_CHAIN) + $chain }]
}
set timer_chain [expr { $::env(FIRST_SCAN_CHAIN) + $::env(CORE_SCAN_CHAINS) }]
set ::scan_order_groups [list $core_chains [list $timer_chain]]
source $::env(TOP_FLOW_DIR)/../spp_slice/scan_order.tcl

# A scan input now hangs on another flop's output net, which may run far
# beyond it; the slew and load limits of the nets are repaired again here,
# since the top skips the repair on the global routes. (The slice repairs
# them on its global routes.)
estimate_parasitics -placement
repair_design_helper

# Port buffers are kept out of setup repair, which removed rst_n's input
# buffer at 1.0 ns and left the port driving logic directly.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(input|output)[0-9]+$|^port_input_} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] } {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# Port budgets against the built tree
# The flow dropped SDC_FILE after the floorplan, so the constraints are read
# again from TOP_SDC_FILE. With clock_tree_built set, the port delays take a
# reference pin at the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold with the hold cells freed for it alone
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
