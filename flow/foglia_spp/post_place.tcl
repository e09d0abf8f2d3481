# Port buffers mended, then the placed top for the early sign-off run

# Timing-driven placement takes rst_n's input buffer out at 1.0 ns, because
# the flow mode times the test-mode reset to every flop under one core
# period. Sign-off's electrical check wants a buffer at every digital input,
# so a port left driving logic directly gets one back, named like the rest.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk tmr_clk} } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $name -location [list $x $y] \
    -buffer_name port_input_[regsub -all {\W} $name _] -net_name port_net_[regsub -all {\W} $name _]
  puts "port buffer added on $name"
}
detailed_placement

write_def $::env(RESULTS_DIR)/3_place.def
