# Liberty of one corner: standard cells, SRAMs and hardened blocks

set process [dict get {slow SS typ TT fast FF} $::env(VIEWS_CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VIEWS_VT) {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $family $vt $process library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAMs have a typical view only, which serves every corner.
foreach macro $::env(VIEWS_SRAMS) {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(VIEWS_BLOCK_LIBS) {
  read_liberty [string map [list CORNER $::env(VIEWS_CORNER)] $lib]
}
