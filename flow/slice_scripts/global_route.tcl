# Slice global routing preparation

# Take the partition rules first
source [file join [file dirname [file normalize [info script]]] .. scripts pre_global_route.tcl]

source [file join [file dirname [file normalize [info script]]] legalize.tcl]

# Buffer the south band's nets that cross the scheduler at the gap's ends (gap_buffers.tcl), then legalize the buffers
source [file join [file dirname [file normalize [info script]]] gap_buffers.tcl]
if {[slice_gap_buffers BUFx4_ASAP7_75t_L] > 0} {
  detailed_placement
}

# Find the partitions
# The flow sources this file inside a procedure, so the list is kept in the global namespace for the wrapper below.
set ::slice_partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $::slice_partition_masters $master] < 0} {
    lappend ::slice_partition_masters $master
  }
}
puts "global route: partitions [lmap master $::slice_partition_masters {$master getName}]"

# Route with the partitions typed as core cells
# For a BLOCK master with obstructions on the layer below the top routing layer, the global router blocks the top
# layer over them too. The partition views block M2 to M6, so M7, the only layer on which the top may cross a
# partition, was closed over all five of them. Typed CORE, their obstructions block M2 to M6 exactly as drawn and M7
# keeps its tracks between the power straps. The type is set back before anything else runs.
# The reroutes after the flow's repairs keep the overflow that the first route left, as on the scheduler: the top's
# first route keeps about 4,000 overflow, and a reroute that allows none stops the stage (GRT-0116).
rename global_route slice_global_route
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
    lappend args -allow_congestion
  }
  foreach master $::slice_partition_masters {
    $master setType CORE
  }
  catch {slice_global_route {*}$args} result options
  foreach master $::slice_partition_masters {
    $master setType BLOCK
  }
  return -options $options $result
}

# Repair setup, then hold in one pass over the failing endpoints
# The flow repairs both in one call. On the seventh pass's run D its hold repair took 2,544 endpoints from -30.9 ps to
# -12.2 ps in its first pass and then went on inserting and removing buffers at one memory hub landing register
# (u_mem_hub/g_fill[1].data[209]), without progress on the worst slack or the total, until it was stopped. The
# endpoints that one pass leaves are those whose setup slack bars a hold buffer; the routed database's ECO takes them.
# Hold goes in two steps, functional paths first (hold_repair.tcl).
source [file join [file dirname [file normalize [info script]]] hold_repair.tcl]
# Setup is repaired to a margin of 40 ps, which the hold steps do not see: run I's repair (twelfth pass) reached +0.7 ps
# on the global route's parasitics, and its whole run read -68.4 ps at the memory hub's request register once routed.
set ::slice_grt_setup_margin 40
rename repair_timing_helper slice_repair_timing_helper
proc repair_timing_helper {args} {
  set ::env(SETUP_SLACK_MARGIN) $::slice_grt_setup_margin
  puts "global route: setup repair to a margin of $::slice_grt_setup_margin ps"
  set status [catch {slice_repair_timing_helper -setup {*}$args} result options]
  unset ::env(SETUP_SLACK_MARGIN)
  if {$status} {
    return -options $options $result
  }
  slice_hold_repair slice_repair_timing_helper -max_passes 1 {*}$args
}
