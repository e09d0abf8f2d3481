# Metal-only change, step 1: the netlist edits on the released routed top.
# Wires are left as they are; the next steps cut and route them.

read_db $::env(METAL_IN)
set block [ord::get_db_block]
source $::env(METAL_CHANGES)

# dont_touch of the released database, which a DEF does not carry; the
# changed database gets it back
set out [open $::env(METAL_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $out "net [$net getName]"
  }
}
close $out

# Pins that each touched net keeps, loses and gains
set touched {}
set lost {}
set gained {}
foreach change $metal_changes {
  lassign $change inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "metal change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "metal change: no pin $inst_name/$pin_name"
  }

  # A spare may only be taken once, and a design net must exist already
  set old [$iterm getNet]
  if { [string match spare_* $inst_name] && $old != "NULL" && ![string match spare_*_low_* [$old getName]] } {
    error "metal change: $inst_name/$pin_name is on [$old getName], not on a tie net"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    if { ![string match eco_* $net_name] } {
      error "metal change: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    lappend lost [list [$old getName] $inst_name $pin_name]
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend gained [list $net_name $inst_name $pin_name]
  lappend touched $net_name
}

# Pin boxes of every touched net, for the cut and the stubs
set out [open $::env(METAL_PINS) w]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  puts $out "net $name"
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set state kept
    if { [lsearch -exact $gained [list $name $inst $pin]] >= 0 } {
      set state gained
    }
    set box [$iterm getBBox]
    puts $out "pin $inst $pin $state [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach entry $lost {
    lassign $entry net_name inst pin
    if { $net_name == $name } {
      set box [[[$block findInst $inst] findITerm $pin] getBBox]
      puts $out "pin $inst $pin lost [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out

write_def $::env(METAL_PATCHED_DEF)
puts "metal edits: [llength $metal_changes] pins moved, [llength [lsort -unique $touched]] nets touched"
