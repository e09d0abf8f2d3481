# Metal-only change, step 3: wiring and design rules of a layout around the
# change, and for the changed layout its database as the variant's fill
# stage. It runs on the released layout too, so that the two are compared
# in the same area.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_CHECK_DEF)

# Area of the change: every pin of a touched net, and a margin
set box {}
set file [open $::env(METAL_PINS)]
foreach line [split [read $file] "\n"] {
  if { [lindex $line 0] != "pin" } {
    continue
  }
  lassign [lrange $line 4 7] x1 y1 x2 y2
  if { $box == {} } {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    set box [list [expr { min([lindex $box 0], $x1) }] [expr { min([lindex $box 1], $y1) }] \
      [expr { max([lindex $box 2], $x2) }] [expr { max([lindex $box 3], $y2) }]]
  }
}
close $file
set margin 3000
set box [list [expr { [lindex $box 0] - $margin }] [expr { [lindex $box 1] - $margin }] \
  [expr { [lindex $box 2] + $margin }] [expr { [lindex $box 3] + $margin }]]

source $::env(METAL_WIRING_TCL)
drt::check_drc -box $box -output_file $::env(METAL_CHECK_PREFIX)_drc.rpt
set out [open $::env(METAL_CHECK_PREFIX)_summary.txt w]
puts $out "area $box"
puts $out "wiring faults $wiring"
close $out

# The changed database takes the released one's dont_touch back, spares,
# ties, tie nets and clock trunk alike
if { [info exists ::env(METAL_OUT_ODB)] } {
  set block [ord::get_db_block]
  set restored 0
  set file [open $::env(METAL_DONT_TOUCH)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line kind name
    set object [expr { $kind == "inst" ? [$block findInst $name] : [$block findNet $name] }]
    if { $object == "NULL" } {
      error "metal final: dont_touch $kind $name is not in the changed layout"
    }
    $object setDoNotTouch 1
    incr restored
  }
  close $file
  puts "metal final: dont_touch set again on $restored instances and nets"
  write_db $::env(METAL_OUT_ODB)
}
