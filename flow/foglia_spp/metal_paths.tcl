# Worst paths through the taken spares, at one corner, on the changed top
# with its own extraction

set corner $::env(METAL_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(METAL_ODB)
read_spef $::env(METAL_SPEF)
set ::env(SDC_MODE) func
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set delay [expr { $corner == "slow" ? "max" : "min" }]
foreach pin $::env(METAL_PINS_THROUGH) {
  puts "== through $pin ($delay, $corner)"
  report_checks -path_delay $delay -through [get_pins $pin] -format full_clock_expanded -fields {slew cap} -digits 1
}
