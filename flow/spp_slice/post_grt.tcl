# Repair on the global routes, with the hold cells freed for hold alone
#
# The stock step would repair setup and hold in one call with the hold cells
# barred, so it is skipped (SKIP_INCREMENTAL_REPAIR) and done here in its
# order: slew and capacitance, setup, then hold. The guides are written again
# for the cells that it adds.

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
