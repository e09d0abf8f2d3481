# spp_slice constraints, in ps and fF

# Mode from the environment (func, shift, capture or flow), func by default
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture flow}} {
  error "spp_slice.sdc: unknown mode $sdc_mode"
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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context banks have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n in_data* in_valid out_credit key_req_credit key_rsp_* ts_stamp* scan_in*}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every functional input is launched by a register of the top, clocked at
# the mean arrival like the slice's own. The earliest that its data can
# arrive is that register's clock-to-output: 26.8 ps for the fastest scan
# flop of the kit at FF (SDFHx1, QN falling, least slew and load), 25 ps
# with the 5% early derate. The scan inputs come from the top's ports and
# keep 0.
set registered_min 25

# West edge: ingress
set_input_delay {*}$outside -max 713 [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -min $registered_min [get_ports {in_data* in_valid}]
set_output_delay {*}$outside -max 713 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# East edge: egress
set_output_delay {*}$outside -max 713 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid}]
set_input_delay {*}$outside -max 713 [get_ports out_credit]
set_input_delay {*}$outside -min $registered_min [get_ports out_credit]

# South edge: key lookup, status, timestamp and reset
set_output_delay {*}$outside -max 713 [get_ports {key_req_valid key_req_index* key_req_slot* key_quiet init_done}]
set_output_delay {*}$outside -min 0 [get_ports {key_req_valid key_req_index* key_req_slot* key_quiet init_done}]
set_input_delay {*}$outside -max 713 [get_ports {key_req_credit key_rsp_valid key_rsp_slot* key_rsp_entry* ts_stamp* rst_n}]
set_input_delay {*}$outside -min $registered_min [get_ports {key_req_credit key_rsp_valid key_rsp_slot* key_rsp_entry* ts_stamp* rst_n}]

# South edge: scan chains, given 40% of the period outside in every mode
set scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
