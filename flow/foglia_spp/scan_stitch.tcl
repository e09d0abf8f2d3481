# Spare cells, then top scan chains stitched by location after the first global placement

# The spare flops are created first, so that they join the chains of their clocks.
source $::env(TOP_FLOW_DIR)/../spp_slice/spares.tcl

set block [ord::get_db_block]
set core_chains $::env(CORE_SCAN_CHAINS)
set first_chain $::env(FIRST_SCAN_CHAIN)
set timer_chain [expr { $first_chain + $core_chains }]

# Flops by clock domain
# Every chain stays in one domain, so the flops are sorted by the clock that
# reaches them in the functional mode.
set domain [dict create]
foreach clock {clk tmr_clk} {
  foreach inst [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $inst] getName] $clock
  }
}
set core_flops {}
set timer_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $domain $name] } {
    utl::error FLW 230 "scan flop $name is clocked by neither clk nor tmr_clk"
  }
  lassign [$inst getLocation] x y
  if { [dict get $domain $name] eq "clk" } {
    lappend core_flops [list $x $y $inst]
  } else {
    lappend timer_flops [list $x $y $inst]
  }
}
if { [llength $core_flops] < $core_chains || [llength $timer_flops] == 0 } {
  utl::error FLW 231 "[llength $core_flops] core and [llength $timer_flops] timer scan flops"
}

# Chain order
# The core flops are cut into vertical strips of equal count, one a chain,
# and each strip is walked west to east in rows that alternate direction.
set row_height [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set core_flops [lsort -integer -index 0 $core_flops]
set per_chain [expr { double([llength $core_flops]) / $core_chains }]
set strips {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend strips [lrange $core_flops [expr { round($chain * $per_chain) }] \
    [expr { round(($chain + 1) * $per_chain) - 1 }]]
}
lappend strips $timer_flops

set chains {}
foreach strip $strips {
  set rows [dict create]
  foreach flop $strip {
    dict lappend rows [expr { [lindex $flop 1] / $row_height }] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend order [lindex $flop 2]
    }
    set eastward [expr { !$eastward }]
  }

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach scan_out before it settles.
  set last [expr { [llength $order] - 1 }]
  if { [string match *stage_first* [[lindex $order $last] getName]] } {
    set order [lreplace $order [expr { $last - 1 }] $last \
      [lindex $order $last] [lindex $order [expr { $last - 1 }]]]
  }
  lappend chains $order
}

# Stitching
# SDFH has only QN, so every stage inverts the shifted data.
set chain $first_chain
foreach order $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input eq "NULL" || $output eq "NULL" } {
    utl::error FLW 232 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$flop getName]_QN"]
      $iterm connect $net
    }
  }

  # scan_out is tied low in the RTL; drop the tie and drive it from the chain
  set tie_net [$output getNet]
  if { $tie_net ne "NULL" } {
    $output disconnect
    if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $output connect $net
  puts "scan chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}
