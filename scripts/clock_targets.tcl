# Insertion delay and skew of the core clock
#
# Run from the repository's root with sta (or openroad) and the same environment as flat_timing.tcl. The limits are
# judged on the late arrival of the rising edge at every flop and SRAM clock pin of clk, across all levels, in the
# corner and mode given (the make target uses the functional mode at the slow corner).

source [file join [file dirname [info script]] flat_common.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set mode [flat::setting MSC_MODE func]
set corner [flat::setting MSC_CORNER slow]
flat::load $mode $corner

# collect the core clock's sinks
# The arrivals are read from the timing graph, so the timing is brought up to date first.
sta::redirect_string_begin
report_wns
sta::redirect_string_end
set sinks [dict filter [flat::sinks] script {pin sink} {expr {[dict get $sink clock] eq "clk"}}]
if {[dict size $sinks] == 0} {
  flat::stop "no sink of clk found"
}
set latest ""
set earliest ""
dict for {pin sink} $sinks {
  set time [dict get $sink arrival]
  if {$latest eq "" || $time > [lindex $latest 1]} {
    set latest [list $pin $time]
  }
  if {$earliest eq "" || $time < [lindex $earliest 1]} {
    set earliest [list $pin $time]
  }
}

# report each level's spread
foreach level [concat $flat::partitions top] {
  set times [lmap sink [dict values [dict filter $sinks script {pin sink} {expr {[dict get $sink instance] eq $level}}]] \
    {dict get $sink arrival}]
  if {[llength $times] > 0} {
    puts [format "clock: %-8s %6d sinks, %.0f to %.0f ps" $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# judge insertion delay and skew
lassign $latest latest_pin latest_time
lassign $earliest earliest_pin earliest_time
set skew [expr {$latest_time - $earliest_time}]
flat::judge [expr {$latest_time <= $insertion_limit}] insertion/$mode/$corner \
  [format "latest %.0f ps at %s, limit %.0f ps" $latest_time $latest_pin $insertion_limit]
flat::judge [expr {$skew <= $skew_limit}] skew/$mode/$corner \
  [format "%.0f ps between %s (%.0f ps) and %s (%.0f ps) over %d sinks, limit %.0f ps" \
    $skew $earliest_pin $earliest_time $latest_pin $latest_time [dict size $sinks] $skew_limit]

flat::verdict "clock targets $mode $corner"
