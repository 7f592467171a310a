# Slice top, before the final report

set slice_scripts [file dirname [file normalize [info script]]]
source [file join $slice_scripts layer_rc.tcl]
source [file join $slice_scripts unique_names.tcl]

# Tie the supply pins of cells added after the power grid (the clock trunk's taps, trunk and delay buffers) to the
# supply nets. The rails reach them by abutment, but the database had 104 such pins on no net, which the sign-off's
# grid check failed (fifth pass). The clock cells are marked do-not-touch, which global_connect honours, so the mark
# is lifted for the connection and set again.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch true
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply pins: [llength $untouched] do-not-touch cells connected, $unconnected supply pins left on no net"
