# Constraints of one mode, resolved on the routed database

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_DB)

# The port budgets are placed at the mean clock arrival of the extracted tree.
read_spef $::env(VIEWS_SPEF)
set ::env(SDC_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT)
