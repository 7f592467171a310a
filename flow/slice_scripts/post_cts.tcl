# Slice top after the clock tree

# pad the early taps to their budgets
source [file join [file dirname [info script]] clock_trunk_post.tcl]

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

# Report the arrival of each register group before any repair.
report_clock_latency -include_internal_latency

# Repair setup against the new budgets, then hold with margin.
# In the fifth pass hold was left to a balanced tree, and the routed top missed hold by 126.5 ps at SS on the scan
# shift paths (QN to SI), which the flow had never timed while it held the scan enable constant. The tree's port
# registers now arrive within 56.2 ps of the mean, so hold is repaired here, with the platform's delay cells as in
# the partitions.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file join [file dirname [info script]] hold_repair.tcl]
if {[catch {slice_hold_repair repair_timing_helper -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
  report_worst_slack -min
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
