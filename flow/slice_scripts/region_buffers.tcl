# Slice top, repair buffers before legalization

set block [ord::get_db_block]
set core [$block getCoreArea]
set step [ord::microns_to_dbu 1.0]

# Close the channels to cells
# Soft blockages keep the placer's logic out of the channels, but the legalizer places repair and hold buffers there.
# In the ninth pass's top run F, 499 such cells stood in the channel between the lower banks and 95 in the gap over the
# scheduler, and their pins needed horizontal tracks in gcells that the banks' edges leave without any, where 5,840 of
# the global route's 9,164 overflow lay. From detailed placement on, a hard blockage lies under each soft one, and
# the buses cross the channels on their wires alone. It stops between the end caps of the channel's rows, which the
# legalizer's check would otherwise find off their rows (DPL-0033).
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hardened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    if {[$cell xMin] + [$cell xMax] < 2 * $centre} {
      set x0 [expr {max($x0, [$cell xMax])}]
    } else {
      set x1 [expr {min($x1, [$cell xMin])}]
    }
  }
  if {[list $x0 $y0 $x1 $y1] in $hard_boxes} continue
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "Slice region buffers: hard blockage (%.3f %.3f) to (%.3f %.3f)" [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  incr hardened
}
if {$hardened > 0} {
  puts "Slice region buffers: $hardened channel blockages made hard"
}

# Find what no cell may stand on: partitions, and blockages soft or hard, since a channel has no row to take a cell
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the obstacle that a cell's outline at (x, y) overlaps, or none
proc obstacle_at {x y width height} {
  upvar obstacles obstacles
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return $obstacle
    }
  }
  return {}
}

# the first free place from (x, y) in one direction, past every obstacle on the way, or none
proc free_place {x y width height direction} {
  upvar obstacles obstacles core core step step
  for {set hops 0} {$hops < 8} {incr hops} {
    set obstacle [obstacle_at $x $y $width $height]
    if {$obstacle eq ""} {
      if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return {}
      }
      return [list $x $y]
    }
    lassign $obstacle x0 y0 x1 y1
    switch $direction {
      west { set x [expr {$x0 - $width - $step}] }
      east { set x [expr {$x1 + $step}] }
      south { set y [expr {$y0 - $height - $step}] }
      north { set y [expr {$y1 + $step}] }
    }
  }
  return {}
}

# the centre of the pins that a cell's nets join elsewhere
# A partition's pin counts at the pin, not at the partition's origin. A buffer that stands on an obstacle counts by the
# pins beyond it: the repair buffers a long net in a chain along its Steiner tree, over the bank rows, the gap and the
# channels, and each link of such a chain is moved from there. Counted at their places on the obstacles, the links of
# the scheduler's fill data bit 506 in run J (thirteenth pass) went to x 79, 303, 164 and 165 um in turn, and the
# partition's origin pulled them west; the chain then cost 414 ps.
proc net_centre {inst} {
  upvar obstacles obstacles
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set visited [dict create $inst 1]
  set frontier [list $inst]
  for {set hops 0} {$hops < 20 && [llength $frontier] > 0} {incr hops} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $visited $other_inst]} continue
          dict set visited $other_inst 1
          set master [$other_inst getMaster]
          if {[$master isBlock]} {
            lassign [$other getAvgXY] found other_x other_y
          } else {
            lassign [$other_inst getLocation] other_x other_y
            if {[string match BUF* [$master getName]] && \
                [obstacle_at $other_x $other_y [$master getWidth] [$master getHeight]] ne ""} {
              lappend next $other_inst
              continue
            }
          }
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
    }
    set frontier $next
  }
  if {$count == 0} {
    return [$inst getLocation]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move every cell on a partition or a hard blockage to the free place, beyond it in one of the four directions, that
# lies nearest the pins that its nets join. No row under an obstacle can take it, and the legalizer searches only
# 27 um around a cell by default (DPL-0036 on two buffers over u_bank3). Moved to the nearest free edge instead, the
# placer's buffers over the scheduler's north edge went to its sides, and the global route then ran 4,211 overflow
# over the scheduler to reach them (tenth pass).
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[obstacle_at $x $y $width $height] eq ""} continue
  lassign [net_centre $inst] centre_x centre_y
  set best {}
  foreach direction {west east south north} {
    set place [free_place $x $y $width $height $direction]
    if {$place eq ""} continue
    lassign $place new_x new_y
    set distance [expr {abs($new_x - $centre_x) + abs($new_y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $new_x $new_y]
    }
  }
  if {$best ne ""} {
    $inst setLocation [expr {round([lindex $best 1])}] [expr {round([lindex $best 2])}]
    incr moved
  }
}
puts "Slice region buffers: $moved cells moved off the partitions and channels"

# Add every cell that timing repair put inside a fence, or within 10 um of it, to that fence's group. Repair buffers join
# no group, and the legalizer would otherwise push them out of the fence, away from the nets that they drive. Those
# just beyond a fence's edge are moved onto it first: the legalizer cannot place a group's cell that starts outside
# its fence (DPL-0017).
set margin [ord::microns_to_dbu 10.0]
# A cell on a fence's corner, which lies off the site grid, could not be legalized (DPL-0017: a BUFx16f at the memory
# hub's corner, a BUFx3 at the link hub's), so cells start 1 um inside their fence.
set inset [ord::microns_to_dbu 1.0]

# Port buffers stay beside their pins, between the die's edge and the link hub's fence. Pulled into the fence at its
# corner, an output buffer of the link port could not be legalized (DPL-0017).
proc touches_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [touches_port $inst]} continue
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin && \
          $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set inside_x [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - [[$inst getMaster] getWidth] - $inset)}]
        set inside_y [expr {min(max($y, [$box yMin] + $inset), [$box yMax] - [[$inst getMaster] getHeight] - $inset)}]
        $inst setLocation $inside_x $inside_y
        $group addInst $inst
        incr added
        break
      }
    }
  }
  puts "Slice region buffers: [$region getName] takes $added cells"
}
