# Top views for the chip: Liberty of one corner, and the LEF from the slow session

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)
file mkdir $out_dir $work_dir

# View constraints
# The driving cell of the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without them.
set source [open $::env(VIEWS_SDC)]
set lines {}
foreach line [split [read $source] "\n"] {
  if { ![string match *set_driving_cell* $line] } {
    lappend lines $line
  }
}
close $source
set view_sdc $work_dir/${design}_view.sdc
set sdc [open $view_sdc w]
puts $sdc [join $lines "\n"]
close $sdc

# Extracted parasitics
# They are read ahead of the constraints, so that the port budgets are placed
# at the mean clock arrival of the routed tree.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work_dir/${design}_$corner.spef
read_spef $work_dir/${design}_$corner.spef

set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if { $corner ne "slow" } {
  exit
}

# Supply pins
# The supplies enter only at the bumps, so the database has no supply ports.
# The abstract takes each rail's M9 pad strips as its pin, in this session
# only.
set pad_layer M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { [$block findBTerm $net_name] ne "NULL" } {
    continue
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set strips 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $pad_layer } {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr strips
      }
    }
  }
  if { $strips == 0 } {
    utl::error FLW 280 "no $pad_layer pad strips on $net_name"
  }
  $bpin setPlacementStatus FIRM
  puts "views: $net_name pin of $strips $pad_layer strips"
}

# Abstract
# The top routes signals up to M7 and draws its grid on M8 and M9, so every
# layer in use is closed over the whole die.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
