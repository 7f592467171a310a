# Slice top legalization

# Move repair and tree buffers off the partitions and out of the closed channels ahead of every legalization, and let
# the legalizer search as far as the detailed placement stage does (DETAIL_PLACEMENT_ARGS in config.mk, which the flow
# exports to that stage alone, so the bound is repeated here in microns). The stages after placement call
# detailed_placement with its default search of 27 um, and a buffer that timing repair puts in the middle of the
# channel between the lower banks lies up to 48 um from the nearest free row.
if {[info commands slice_detailed_placement] eq ""} {
  rename detailed_placement slice_detailed_placement
  proc detailed_placement {args} {
    source [file join $::env(SLICE_SCRIPTS) region_buffers.tcl]
    if {[llength $args] == 0} {
      set args {-max_displacement {108 108}}
    }
    slice_detailed_placement {*}$args
  }
}
