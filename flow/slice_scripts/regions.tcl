# Slice top fences and channel blockages

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the spine, the channel and the keep-out from the placed partitions
lassign [box_of u_bank2] west_column_x0 lower_row_y0 west_column_x1 spine_y0
lassign [box_of u_bank0] - spine_y1 - upper_row_y1
lassign [box_of u_bank3] east_column_x0 - - -
lassign [box_of u_sched] sched_x0 sched_y0 sched_x1 sched_y1
set spine_height [expr {$spine_y1 - $spine_y0}]
set keepout_west {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set keepout_west [ord::dbu_to_microns [[$blockage getBBox] xMin]]
}
if {$keepout_west eq ""} {
  error "Slice regions: no monitor keep-out found"
}
puts [format "Slice regions: spine y %.2f to %.2f, channel x %.2f to %.2f, keep-out from x %.2f" \
  $spine_y0 $spine_y1 $west_column_x1 $east_column_x0 $keepout_west]

# Collect the units of each hub by their instance names
# Synthesis keeps every module, so a unit's cells carry its instance name as a prefix.
proc unit_cells {units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {[lsearch -exact $units $unit] >= 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Size each fence for 30% of cells. The placer counts about 3,700 um2 of fixed area against every fence, whatever its
# size and place, and stopped at 50% with GPL-0301 (527% utilization in the link hub). The placement density still
# packs each hub near its pins.
set fence_fill 0.3

proc make_fence {name cells boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  # Start every cell at the fence's centre. The placer takes the cells of the other fences as fixed where they stand,
  # and unplaced cells at the origin then fill a fence near it (GPL-0301).
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set centre_x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
  set centre_y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "Slice regions: fence %-10s %5d cells, %7.0f um2 of cells in %7.0f um2 (%.0f%%)" $name [llength $cells] \
    [cell_area $cells] $area [expr {100.0 * [cell_area $cells] / $area}]]
}

# Link hub at the spine's west end
# Intake, return network and prefetcher fill the spine from 12 um inside the west edge, which is left to the link
# port's buffers, towards the keep-out. An 8 um strip was overfull at detailed placement (DPL-0017) once placement
# had buffered the link port's nets. They stop 6 um short of it, so that the east banks' buses can pass the
# keep-out in the spine's bands.
set link_cells [unit_cells {u_intake u_return u_prefetcher}]
# The link hub is sized for 25% of cells. In the 104 um spine a fence for 30% was 78.5 um wide (92.8 um in the 88 um
# spine of run G), the global placer's routability mode inflated its cells to a target density of 1.19 there, it
# stopped at its 20% overflow target (run G's link hub reached 9%), and the first global route of run H2 overflowed
# by about 49,000 over the link hub (run G: about 400).
set link_fill 0.25
set link_width [expr {[cell_area $link_cells] / $link_fill / $spine_height}]
set link_west [expr {$core_west + 12.0}]
set link_limit [expr {$keepout_west - 6.0}]
if {$link_west + $link_width > $link_limit} {
  error [format "Slice regions: the link hub needs %.1f um of spine, %.1f um are free" $link_width \
    [expr {$link_limit - $link_west}]]
}
make_fence link_hub $link_cells [list [list $link_west $spine_y0 [expr {$link_west + $link_width}] $spine_y1]]

# Memory hub at the spine's centre
# The merge, the fill landing buffers and the fill register sit over the channel, where the four memory-side pin
# fields meet and the buses to the scheduler go down. The fence spans the memory fields from 4 um east of the keep-out,
# since a fence sized for 30% of its cells overflowed at its edges in global routing.
set memory_cells [unit_cells {u_mem_hub}]
set memory_width [expr {[cell_area $memory_cells] / $fence_fill / $spine_height}]
set channel_centre [expr {($west_column_x1 + $east_column_x0) / 2}]
set memory_half [expr {max($memory_width / 2, $channel_centre - ($keepout_west + 25.0 + 4.0))}]
make_fence memory_hub $memory_cells [list [list [expr {$channel_centre - $memory_half}] $spine_y0 \
  [expr {$channel_centre + $memory_half}] $spine_y1]]

# Keep logic out of the channels
# The placer otherwise fills the channel between the bank columns and the gap over the scheduler, and global routing
# overflows at their mouths. Soft blockages still take repair buffers.
proc soft_blockage {label x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
  puts [format "Slice regions: soft blockage %-22s (%.2f %.2f) to (%.2f %.2f)" $label $x0 $y0 $x1 $y1]
}
soft_blockage "lower channel" $west_column_x1 $lower_row_y0 $east_column_x0 $spine_y0
soft_blockage "upper channel" $west_column_x1 $spine_y1 $east_column_x0 $upper_row_y1
soft_blockage "scheduler gap" $sched_x0 $sched_y1 $sched_x1 $lower_row_y0
