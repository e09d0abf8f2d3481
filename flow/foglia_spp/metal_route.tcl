# Metal-only change, step 2: route the new wiring in a scratch session.
# Every net that keeps its wiring becomes a special net here, so that the
# routers treat its shapes as fixed and move nothing of it.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)
set block [ord::get_db_block]

set route_nets {}
set file [open $::env(METAL_ROUTE_LIST)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set route_nets $name 1
}
close $file

# Held wiring as special wires, shape for shape. A special wire keeps no
# non-default rule, so a clock net's shapes are drawn wider by the rule's
# extra spacing here, and new wires keep the rule's distance from them.
proc ndr_extra { net layer } {
  if { [info exists ::env(METAL_NDR_WIDEN)] && !$::env(METAL_NDR_WIDEN) } {
    return 0
  }
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" } {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule == "NULL" } {
    return 0
  }
  return [expr { max(0, [$layer_rule getSpacing] - [$layer getSpacing]) }]
}

set held 0
set widened 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $route_nets [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set box [$shape getBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set via [$shape getTechVia]
      odb::dbSBox_create $swire $via $x $y NONE
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set extra [ndr_extra $net $layer]
        if { $extra > 0 } {
          odb::dbSBox_create $swire $layer [expr { $x - $extra }] [expr { $y - $extra }] \
            [expr { $x + $extra }] [expr { $y + $extra }] NONE
        }
      }
    } else {
      set layer [$shape getTechLayer]
      set extra [ndr_extra $net $layer]
      odb::dbSBox_create $swire $layer [expr { [$shape xMin] - $extra }] [expr { [$shape yMin] - $extra }] \
        [expr { [$shape xMax] + $extra }] [expr { [$shape yMax] + $extra }] NONE
      if { $extra > 0 } {
        incr widened
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held ($widened shapes of non-default rule nets widened), [dict size $route_nets] to route"

foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] != "NULL" } {
    error "metal route: $name is missing or still wired"
  }
}

# New wiring on M2 to M4 only; M5 and above keep Release 1.3's shapes
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(METAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(METAL_LAYERS) -] 1] \
  -output_drc $::env(METAL_DRC_REPORT) -verbose 1

write_def $::env(METAL_ROUTED_DEF)
