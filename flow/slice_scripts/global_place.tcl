# Slice global placement target

# Stop the global placer at 20% overflow and leave the rest to the legalizer. In the tenth pass's run G the placer
# detected divergence and went back to its state at 19.2% overflow (1.63 m of wire). With the 104 um spine (eleventh
# pass, runs H and H2) it went on to 9.2%, and its last 30 iterations pushed the wire from 1.76 m to 2.92 m: the
# placement's repair then found 5,944 slew violations and inserted 13,731 buffers (run G: 2 and 7), and the first
# global route had 85,802 overflow.
#
# The placer's second timing-driven round runs at 30% overflow, ahead of the stop. It runs at 20% by default: run G
# reached it (at 19.2%) and kept its 4,469 buffers inside the placement, but runs H2 and H3 stopped first, so the
# placement's repair inserted 6,702 and 7,967 buffers after the placer, on nets that its Steiner trees draw across the
# partitions. The legalizer put them beside the partitions' corners (the scheduler's north-west corner took the
# buffers of its mreq_data inputs at x 166 to 170 um, y 75 to 82 um), and run H3's first global route overflowed
# along the scheduler's north edge, routing those nets east over the scheduler where no horizontal track is free.
# The flow expands the variable as a Tcl list, so the overflow list keeps its braces in the string.
set ::env(GLOBAL_PLACEMENT_ARGS) [string trim [expr {[info exists ::env(GLOBAL_PLACEMENT_ARGS)] ? \
  $::env(GLOBAL_PLACEMENT_ARGS) : ""}]]
append ::env(GLOBAL_PLACEMENT_ARGS) " -overflow 0.2 -timing_driven_net_reweight_overflow {64 30}"
puts "Slice global placement: $::env(GLOBAL_PLACEMENT_ARGS)"
