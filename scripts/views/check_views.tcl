# Hand-off views present, not empty and of their kind

set views_dir [lindex $argv 0]
set faults 0
set checked 0

proc fail { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

proc head_of { path count } {
  set channel [open $path rb]
  set text [read $channel $count]
  close $channel
  return $text
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Expected files
set expected {}
foreach level $::env(VIEWS_LEVELS) {
  set dir $views_dir/$level
  lappend expected [list $dir/$level.gds gds $level]
  lappend expected [list $dir/$level.lef lef $level]
  lappend expected [list $dir/$level.v verilog $level]
  foreach corner $::env(VIEWS_CORNERS) {
    lappend expected [list $dir/${level}_$corner.lib liberty $level]
  }
  foreach corner $::env(VIEWS_SPEF_CORNERS) {
    lappend expected [list $dir/${level}_$corner.spef spef $level]
  }
  foreach mode $::env(VIEWS_MODES) {
    lappend expected [list $dir/${level}_$mode.sdc sdc $level]
  }
}

# Presence and kind
# A GDS stream opens with its version record, the text views with a line
# that names the design.
foreach entry $expected {
  lassign $entry path kind level
  incr checked
  if { ![file exists $path] } {
    fail "missing $path"
    continue
  }
  if { [file size $path] == 0 } {
    fail "empty $path"
    continue
  }
  switch $kind {
    gds {
      binary scan [head_of $path 4] H8 record
      set ok [expr { $record eq "00060002" }]
    }
    lef {
      set ok [regexp -line "^MACRO $level\$" [read_text $path]]
    }
    verilog {
      set ok [regexp -line "^module $level\[ (\]" [read_text $path]]
    }
    liberty {
      set ok [regexp "cell *\\( *\"?$level\"? *\\)" [read_text $path]]
    }
    spef {
      set ok [string match {\*SPEF*} [head_of $path 64]]
    }
    sdc {
      set ok [regexp -line {^create_clock } [read_text $path]]
    }
  }
  if { !$ok } {
    fail "$path is not a $kind view of $level"
  }
}

# Corners
# A Liberty view written in a session that held another corner gets that
# corner's clock-to-output, so no two corners of a level may be equal.
foreach level $::env(VIEWS_LEVELS) {
  set corners $::env(VIEWS_CORNERS)
  for { set i 0 } { $i < [llength $corners] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $corners] } { incr j } {
      set first $views_dir/$level/${level}_[lindex $corners $i].lib
      set second $views_dir/$level/${level}_[lindex $corners $j].lib
      if { [file exists $first] && [file exists $second] && [file size $first] > 0 \
           && [read_text $first] eq [read_text $second] } {
        fail "$first and $second are the same view"
      }
    }
  }
}

# Supply pins
foreach level $::env(VIEWS_LEVELS) {
  set path $views_dir/$level/$level.lef
  if { ![file exists $path] } {
    continue
  }
  set text [read_text $path]
  foreach {pin use} {VDD POWER VSS GROUND} {
    if { ![regexp "PIN $pin\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT" $text] } {
      fail "$path has no $pin pin of use $use"
    }
  }
}

# Reserved M6 bands
# Each band is a stretch of M6 that no obstruction of the abstract touches,
# across the whole width of the block.
set level $::env(VIEWS_BAND_LEVEL)
set path $views_dir/$level/$level.lef
if { [file exists $path] } {
  set pitch $::env(VIEWS_M6_PITCH)
  set band_tracks $::env(VIEWS_M6_BAND_TRACKS)
  set height ""
  set blocked {}
  set in_obs 0
  set layer ""
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set height [lindex $words 3]
      }
      OBS {
        set in_obs 1
      }
      LAYER {
        set layer [lindex $words 1]
      }
      END {
        set in_obs 0
      }
      RECT {
        if { $in_obs && $layer eq "M6" } {
          lappend blocked [list [lindex $words 2] [lindex $words 4]]
        }
      }
    }
  }
  set bands 0
  set low 0.0
  foreach span [concat [lsort -real -index 0 $blocked] [list [list $height $height]]] {
    lassign $span bottom top
    set tracks [expr { int(floor(($bottom - $low - $pitch / 2) / $pitch + 1e-6)) + 1 }]
    if { $bottom > $low && $tracks >= $band_tracks } {
      incr bands
    }
    set low [expr { max($low, $top) }]
  }
  if { [llength $blocked] == 0 } {
    fail "$path has no M6 obstruction; the slice's own M6 wiring is not covered"
  } elseif { $bands != $::env(VIEWS_M6_BANDS) } {
    fail "$path leaves $bands M6 bands of $band_tracks tracks open, not $::env(VIEWS_M6_BANDS)"
  } else {
    puts "M6 bands: $bands of at least $band_tracks tracks open in $path"
  }
}

puts "views: $checked files checked, $faults faults"
exit [expr { $faults > 0 }]
