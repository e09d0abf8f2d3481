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

# Held wiring as special wires, shape for shape
set held 0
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
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held, [dict size $route_nets] to route"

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
