# Spare cells, then scan chains stitched by location after the first global placement

# The spare flops are created first, so that they join the chains.
source $::env(SLICE_FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 130 "[llength $flops] scan flops for $chain_count chains"
}

# Chain order
# The flops are cut into vertical strips of equal count, one a chain, and
# each strip is walked south to north in rows that alternate direction.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr { double([llength $flops]) / $chain_count }]
set row_height [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set strip [lrange $flops [expr { round($chain * $per_chain) }] \
    [expr { round(($chain + 1) * $per_chain) - 1 }]]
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

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# SDFH has only QN, so every stage inverts the shifted data.
set chain 0
foreach order $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input eq "NULL" || $output eq "NULL" } {
    utl::error FLW 131 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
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
