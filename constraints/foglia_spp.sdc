# foglia_spp constraints, in ps and fF

# Mode from the environment (func, shift, capture or flow), func by default
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture flow}} {
  error "foglia_spp.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Timer clock
if {$sdc_mode eq "shift"} {
  set tmr_period 10000
} else {
  set tmr_period 6400
}
create_clock -name tmr_clk -period $tmr_period [get_ports tmr_clk]
set_clock_uncertainty -setup 37 [get_clocks tmr_clk]
set_clock_uncertainty -hold 8 [get_clocks tmr_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The key banks have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test pin values of this mode
set scan_enable_value [expr {$sdc_mode eq "shift"}]
set test_mode_value [expr {$sdc_mode ne "func"}]

# The layout flow times the flow mode, functional periods with both test pins
# free, so that placement buffers scan_en and hold repair covers the shift paths.
if {$sdc_mode ne "flow"} {
  # scan_en is held by the tester for a whole mode, high only while the chains shift.
  set_case_analysis $scan_enable_value [get_ports scan_en]
  # test_mode is static, low in func and high in both test modes.
  set_case_analysis $test_mode_value [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk tmr_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n tmr_rst_n in_tdata* in_tvalid out_tready tmr_ts* scan_in*}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set timer_outside [at_mean_arrival tmr_clk]

# Ingress, from the header parser beside the block
set_input_delay {*}$core_outside -max 560 [get_ports {in_tdata* in_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_tdata* in_tvalid}]
set_output_delay {*}$core_outside -max 560 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# Egress, to the DMA scheduler across the die
set_output_delay {*}$core_outside -max 625 [get_ports {out_tdata* out_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_tdata* out_tvalid}]
set_input_delay {*}$core_outside -max 625 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# Timestamp, half the timer period outside
set timestamp_outside [expr {0.5 * $tmr_period}]
set_input_delay {*}$timer_outside -max $timestamp_outside [get_ports tmr_ts*]
set_input_delay {*}$timer_outside -min 0 [get_ports tmr_ts*]

# Scan chains 0 to 35 on clk and 36 on tmr_clk, 40% of the period outside
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$core_outside -max $core_scan_outside [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_outside [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set timer_scan_outside [expr {0.4 * $tmr_period}]
set_input_delay {*}$timer_outside -max $timer_scan_outside [get_ports {scan_in[36]}]
set_input_delay {*}$timer_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$timer_outside -max $timer_scan_outside [get_ports {scan_out[36]}]
set_output_delay {*}$timer_outside -min 0 [get_ports {scan_out[36]}]

# Asynchronous resets
# Both reset pins start at the edge of their own clock, so that the bounds
# below have an arrival to time from.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tmr_clk [get_ports tmr_rst_n]
# rst_n reaches the core reset synchronizer, and in test mode the reset nets directly. It is bounded to one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous core reset pin.
set_false_path -hold -from [get_ports rst_n]
# tmr_rst_n reaches the timer reset synchronizer, and in test mode the timer reset nets directly. It is bounded to one timer period.
set_max_delay $tmr_period -ignore_clock_latency -from [get_ports tmr_rst_n]
# Hold is not checked on the asynchronous timer reset pin.
set_false_path -hold -from [get_ports tmr_rst_n]

# Timestamp handshake
# Request, held timestamp and timer reset state cross into clk through two-stage synchronizers. One core period bounds the skew between the held bits, which are loaded only after the request has passed the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tmr_clk] -to [get_clocks clk]
# Hold does not apply between the asynchronous clocks.
set_false_path -hold -from [get_clocks tmr_clk] -to [get_clocks clk]
# The acknowledge crosses back into tmr_clk through a two-stage synchronizer, bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tmr_clk]
# Hold does not apply between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tmr_clk]
