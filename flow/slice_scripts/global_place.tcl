# Slice global placement target

# Stop the global placer at 20% overflow and leave the rest to the legalizer. In the tenth pass's run G the placer
# detected divergence and went back to its state at 19.2% overflow (1.63 m of wire). With the 104 um spine (eleventh
# pass, runs H and H2) it went on to 9.2%, and its last 30 iterations pushed the wire from 1.76 m to 2.92 m: the
# placement's repair then found 5,944 slew violations and inserted 13,731 buffers (run G: 2 and 7), and the first
# global route had 85,802 overflow.
set ::env(GLOBAL_PLACEMENT_ARGS) [concat [expr {[info exists ::env(GLOBAL_PLACEMENT_ARGS)] ? $::env(GLOBAL_PLACEMENT_ARGS) : ""}] \
  -overflow 0.2]
puts "Slice global placement: $::env(GLOBAL_PLACEMENT_ARGS)"
