# Slice hold repair in two steps

# The scan flops' shift paths (QN to the next flop's SI) are the shortest in the top, and with the functional margin of
# HOLD_SLACK_MARGIN (20 ps) nearly every one took a delay cell: the hold repair after run H's tree (tenth pass's files,
# eleventh pass) found 9,799 endpoints, half of them SI pins, and the top's hold cells were 14.15% of its cell area in
# run G (limit under 10%). The functional paths are repaired first with the SI checks disabled, then every path with
# the smaller margin below, which leaves only shift paths to mend. The sign-off's shift mode times them at 10 ns.
set ::slice_shift_hold_margin 10
# A repair pass gives each failing endpoint one delay cell. Run I's global-route stage (twelfth pass) mended 582
# endpoints of every path with 621 cells in one pass of 13 minutes and left -29.7 ps at the memory hub's mreq_data
# scan inputs, which missed by 36.7 ps at FF in its whole run, so where the caller bounds the passes this step takes two.
set ::slice_shift_hold_passes 2

# $repair is the repair procedure to call, the rest its arguments
proc slice_hold_repair {repair args} {
  set scan_cells [get_lib_cells */SDFH*]
  if {![llength $scan_cells]} {
    error "hold repair: no scan flop cells loaded"
  }
  set_disable_timing -from CLK -to SI $scan_cells
  puts "hold repair: functional paths, margin $::env(HOLD_SLACK_MARGIN) ps, scan inputs left out"
  set status [catch {$repair -hold {*}$args} result options]
  unset_disable_timing -from CLK -to SI $scan_cells
  if {$status} {
    return -options $options $result
  }
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::slice_shift_hold_margin
  set passes [lsearch -exact $args -max_passes]
  if {$passes >= 0} {
    lset args [expr {$passes + 1}] $::slice_shift_hold_passes
  }
  # Time hold between the clocks in this step. The functional constraints leave it out, since the clocks are
  # asynchronous there, but in the shift mode they rise together, and both modes define them from time 0 with
  # the same port delays, so the functional clocks give these checks the shift mode's requirement.
  foreach {from to} {hclk clk clk hclk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  puts "hold repair: every path, with the crossings between the clocks, margin $::slice_shift_hold_margin ps,\
    arguments $args"
  set status [catch {$repair -hold {*}$args} result options]
  foreach {from to} {hclk clk clk hclk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  set ::env(HOLD_SLACK_MARGIN) $margin
  return -options $options $result
}
