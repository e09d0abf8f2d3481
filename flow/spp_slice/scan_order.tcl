# Scan chains reordered along the clock tree

set block [ord::get_db_block]

# Cell and net helpers
proc so_master { inst } {
  return [[$inst getMaster] getName]
}

proc so_is_scan_flop { inst } {
  return [string match SDF* [so_master $inst]]
}

# Inverters count as buffers here. Repair puts both between a flop and the
# next scan input, and a reset register reaches its next scan input through
# inverter pairs of the reset tree.
proc so_is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [so_master $inst]]
}

proc so_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc so_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net through buffers
proc so_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [so_is_buffer $inst] } {
      set output [so_output $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        foreach sink [so_sinks [$output getNet]] {
          lappend sinks $sink
        }
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  return $sinks
}

# Net reaches a port through buffers
proc so_reaches { net bterm } {
  foreach sink [so_sinks $net] {
    lassign $sink kind object
    if { $kind eq "port" && [$object getName] eq [$bterm getName] } {
      return 1
    }
  }
  return 0
}

# QN net of a flop, created if open
proc so_qn_net { flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Chain as stitched, with its entry net and exit pin
proc so_trace { chain } {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" } {
    utl::error FLW 160 "scan_in\[$chain\] or scan_out\[$chain\] is missing or open"
  }
  set net [$input getNet]
  set flops {}
  set entry ""
  set limit [llength [$block getInsts]]
  while { 1 } {
    set next ""
    set ends 0
    foreach sink [so_sinks $net] {
      lassign $sink kind object
      if { $kind eq "port" } {
        if { [$object getName] eq [$output getName] } {
          set ends 1
        }
        continue
      }
      set inst [$object getInst]
      if { [so_is_scan_flop $inst] && [[$object getMTerm] getName] eq "SI" } {
        if { $next ne "" } {
          utl::error FLW 161 "chain $chain forks at [$net getName]"
        }
        set next $object
      }
    }
    if { $next eq "" } {
      if { !$ends } {
        utl::error FLW 162 "chain $chain stops at [$net getName] short of scan_out"
      }
      break
    }
    if { $entry eq "" } {
      set entry [$next getNet]
    }
    lappend flops [$next getInst]
    if { [llength $flops] > $limit } {
      utl::error FLW 163 "chain $chain loops"
    }
    set net [so_qn_net [$next getInst]]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 164 "chain $chain has no flops"
  }

  # Exit pin
  # We walk back from scan_out through buffers that serve it alone and stop
  # at the first net with other loads. That net is the last flop's output or
  # part of a tree that a reset register drives.
  set net [$output getNet]
  set exit [list port $output]
  while { 1 } {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 1 } {
      break
    }
    set driver [so_driver $net]
    if { $driver eq "NULL" } {
      utl::error FLW 165 "no driver on the way from scan_out\[$chain\] at [$net getName]"
    }
    set inst [$driver getInst]
    if { [so_is_scan_flop $inst] } {
      break
    }
    if { ![so_is_buffer $inst] } {
      utl::error FLW 168 "scan_out\[$chain\] is driven through [$inst getName], neither buffer nor flop"
    }
    set exit [list pin [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
  }
  return [list $flops $entry $exit]
}

# Clock tree parent through buffers, inverters and clock gates
proc so_parent { net } {
  set driver [so_driver $net]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set master [so_master $inst]
  if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
    set pin A
  } elseif { [string match ICG* $master] } {
    set pin CLK
  } else {
    return ""
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  return [$iterm getNet]
}

# Placement distance
proc so_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc so_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Flops of one leaf, nearest first
proc so_walk_leaf { flops from } {
  set order {}
  set left $flops
  while { [llength $left] > 0 } {
    set best -1
    set best_index 0
    set index 0
    foreach flop $left {
      set distance [so_distance $from [so_location $flop]]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $flop
    set from [so_location $flop]
  }
  return $order
}

# Depth-first walk, nearest subtree first
proc so_walk { node from } {
  global so_flops so_children so_centre
  set order {}
  if { [dict exists $so_flops $node] } {
    set order [so_walk_leaf [dict get $so_flops $node] $from]
    set from [so_location [lindex $order end]]
  }
  if { [dict exists $so_children $node] } {
    set left [dict get $so_children $node]
    while { [llength $left] > 0 } {
      set best -1
      set best_index 0
      set index 0
      foreach child $left {
        set distance [so_distance $from [dict get $so_centre $child]]
        if { $best < 0 || $distance < $best } {
          set best $distance
          set best_index $index
        }
        incr index
      }
      set child [lindex $left $best_index]
      set left [lreplace $left $best_index $best_index]
      lassign [so_walk $child $from] part from
      lappend order {*}$part
    }
  }
  return [list $order $from]
}

# Subtree centres
proc so_centre_of { flops } {
  set sx 0.0
  set sy 0.0
  foreach flop $flops {
    lassign [so_location $flop] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $flops]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}

proc so_subtree { node } {
  global so_flops so_children so_centre
  set all {}
  if { [dict exists $so_flops $node] } {
    lappend all {*}[dict get $so_flops $node]
  }
  if { [dict exists $so_children $node] } {
    foreach child [dict get $so_children $node] {
      lappend all {*}[so_subtree $child]
    }
  }
  dict set so_centre $node [so_centre_of $all]
  return $all
}

# Leaf net and branch of a flop
proc so_leaf { flop } {
  return [[$flop findITerm CLK] getNet]
}

proc so_branch { net } {
  while { 1 } {
    set driver [so_driver $net]
    if { $driver eq "NULL" || [string match ICG* [so_master [$driver getInst]]] } {
      return [$net getName]
    }
    set parent [so_parent $net]
    if { $parent eq "" } {
      return [$net getName]
    }
    set net $parent
  }
}

# The chains were stitched by location before the clock tree existed, and
# neighbouring flops often sit on different leaves. We restitch each group in
# depth-first order of the tree to keep most hops on one leaf.
# The caller sets ::scan_order_groups to a list of groups of chain numbers.
# Chains of different clock domains must go in different groups.
set total_hops 0
set total_leaf 0
set total_branch 0
foreach group $::scan_order_groups {
  # Current chains
  set chains {}
  set pool {}
  foreach chain $group {
    lassign [so_trace $chain] flops entry exit
    lappend chains [list $chain $flops $entry $exit]
    lappend pool {*}$flops
  }

  # Clock tree above the flops
  set ::so_flops [dict create]
  set ::so_children [dict create]
  set ::so_centre [dict create]
  set seen [dict create]
  set roots {}
  foreach flop $pool {
    set leaf [so_leaf $flop]
    if { $leaf eq "NULL" } {
      utl::error FLW 166 "[$flop getName] has no clock"
    }
    dict lappend ::so_flops [$leaf getName] $flop
    set net $leaf
    while { ![dict exists $seen [$net getName]] } {
      dict set seen [$net getName] 1
      set parent [so_parent $net]
      if { $parent eq "" } {
        lappend roots [$net getName]
        break
      }
      dict lappend ::so_children [$parent getName] [$net getName]
      set net $parent
    }
  }
  foreach root $roots {
    so_subtree $root
  }

  # Walk all roots, south-west first
  set roots [lsort -command { apply {{a b} {
    global so_centre
    set ca [dict get $so_centre $a]
    set cb [dict get $so_centre $b]
    return [expr { [lindex $ca 0] + [lindex $ca 1] < [lindex $cb 0] + [lindex $cb 1] ? -1 : 1 }]
  }} } $roots]
  set order {}
  set from [dict get $::so_centre [lindex $roots 0]]
  foreach root $roots {
    lassign [so_walk $root $from] part from
    lappend order {*}$part
  }
  if { [llength $order] != [llength $pool] } {
    utl::error FLW 167 "walk of group {$group} gave [llength $order] of [llength $pool] flops"
  }

  # Equal pieces
  # Every chain keeps its ports and takes the free piece nearest its old flops.
  set count [llength $group]
  set per_chain [expr { double([llength $order]) / $count }]
  set pieces {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend pieces [lrange $order [expr { round($index * $per_chain) }] \
      [expr { round(($index + 1) * $per_chain) - 1 }]]
  }
  set taken {}
  set assigned [dict create]
  foreach entry $chains {
    lassign $entry chain flops
    set centre [so_centre_of $flops]
    set best -1
    set index 0
    foreach piece $pieces {
      if { [lsearch -exact $taken $index] < 0 } {
        set distance [so_distance $centre [so_centre_of $piece]]
        if { $best < 0 || $distance < $best } {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    lappend taken $best_index
    dict set assigned $chain [lindex $pieces $best_index]
  }

  # Disconnect old scan inputs
  set feeders {}
  foreach flop $pool {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if { $net ne "NULL" } {
      set driver [so_driver $net]
      if { $driver ne "NULL" && [so_is_buffer [$driver getInst]] } {
        lappend feeders [$driver getInst]
      }
      $si disconnect
    }
  }

  foreach entry $chains {
    lassign $entry chain flops chain_entry exit
    set order [dict get $assigned $chain]
    # A chain must not end on a synchronizer's first stage, because its output
    # would reach scan_out before it settles. One leaf can hold several first
    # stages in a row, so we move the last flop that is not one to the end.
    if { [string match *stage_first* [[lindex $order end] getName]] } {
      for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
        if { ![string match *stage_first* [[lindex $order $index] getName]] } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 169 "chain $chain holds only first stages of synchronizers"
      }
      set flop [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $flop
    }
    # Restitch and count hops
    set net $chain_entry
    set previous ""
    set hops 0
    set same_leaf 0
    set same_branch 0
    foreach flop $order {
      [$flop findITerm SI] connect $net
      if { $previous ne "" } {
        incr hops
        if { [[so_leaf $previous] getName] eq [[so_leaf $flop] getName] } {
          incr same_leaf
        } elseif { [so_branch [so_leaf $previous]] eq [so_branch [so_leaf $flop]] } {
          incr same_branch
        }
      }
      set previous $flop
      set net [so_qn_net $flop]
    }
    # Reconnect the exit
    lassign $exit kind object
    if { $kind eq "port" } {
      $object disconnect
      $object connect $net
    } else {
      $object disconnect
      $object connect $net
    }
    incr total_hops $hops
    incr total_leaf $same_leaf
    incr total_branch $same_branch
    puts [format "scan chain %d: %d flops, %d hops: %d on one leaf, %d across leaves of one branch, %d across branches" \
      $chain [llength $order] $hops $same_leaf $same_branch [expr { $hops - $same_leaf - $same_branch }]]
  }

  # Remove feed buffers left without loads
  while { [llength $feeders] > 0 } {
    set next {}
    foreach inst [lsort -unique $feeders] {
      set output [so_output $inst]
      set out_net [$output getNet]
      # A buffer that still drives another buffer waits until that one is gone.
      if { $out_net ne "NULL" && ([llength [$out_net getBTerms]] > 0 \
          || [llength [$out_net getITerms]] > 1) } {
        continue
      }
      set in_net [[$inst findITerm A] getNet]
      puts "scan order: [$inst getName] fed only scan inputs and is taken out"
      odb::dbInst_destroy $inst
      if { $out_net ne "NULL" } {
        odb::dbNet_destroy $out_net
      }
      if { $in_net ne "NULL" } {
        set driver [so_driver $in_net]
        if { $driver ne "NULL" && [so_is_buffer [$driver getInst]] } {
          lappend next [$driver getInst]
        }
      }
    }
    set feeders $next
  }
}
puts [format "scan order: %d hops, %d on one leaf, %d across leaves of one branch, %d across branches" \
  $total_hops $total_leaf $total_branch [expr { $total_hops - $total_leaf - $total_branch }]]
