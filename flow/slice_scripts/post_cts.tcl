# Slice top after the clock tree

# pad the early taps to their budgets
source [file join [file dirname [info script]] clock_trunk_post.tcl]

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

# Report the arrival of each register group before any repair.
report_clock_latency -include_internal_latency

# Repair setup against the new budgets.
# Hold is not repaired here: the first tree left the controller-port registers over 300 ps after the mean arrival,
# and repairing that with buffers would have added thousands of them to the port paths. The tree must be balanced first.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
