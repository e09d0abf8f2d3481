# The changed top's final database holds exactly the released one's dont_touch

read_db $::env(METAL_ODB)
set block [ord::get_db_block]
set listed {}
set file [open $::env(METAL_DONT_TOUCH)]
foreach line [split [string trim [read $file]] "\n"] {
  dict set listed $line 1
}
close $file

set missing 0
set extra 0
foreach inst [$block getInsts] {
  set known [dict exists $listed "inst [$inst getName]"]
  if { [$inst isDoNotTouch] && !$known } {
    incr extra
  } elseif { ![$inst isDoNotTouch] && $known } {
    incr missing
  }
}
foreach net [$block getNets] {
  set known [dict exists $listed "net [$net getName]"]
  if { [$net isDoNotTouch] && !$known } {
    incr extra
  } elseif { ![$net isDoNotTouch] && $known } {
    incr missing
  }
}
puts "metal dont_touch: [dict size $listed] listed, $missing missing, $extra not listed"
if { $missing || $extra } {
  error "metal dont_touch: the changed database differs from the released one"
}
