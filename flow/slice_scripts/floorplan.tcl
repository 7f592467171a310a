# Slice top floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts "Slice floorplan: die $die_width x $die_height um"

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne {u_bank0 u_bank1 u_bank2 u_bank3 u_sched}} {
  error "Slice floorplan: partitions found ([lsort $partitions]) differ from the plan"
}

proc outline_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [outline_of u_bank0] bank_width bank_height
lassign [outline_of u_sched] sched_width sched_height

# Monitor keep-out, 25 um square centred 35% from the west and 60% from the south
set keepout_size 25.0
set keepout_x [expr {0.35 * $die_width - $keepout_size / 2}]
set keepout_y [expr {0.60 * $die_height - $keepout_size / 2}]

# Find where the bank's memory-side pin field starts
proc memory_field_start {master} {
  set start {}
  foreach mterm [$master getMTerms] {
    if {![regexp {^(mreq|fill)_} [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [ord::dbu_to_microns [$box xMin]]
        if {$start eq "" || $x < $start} { set start $x }
      }
    }
  }
  return $start
}
set field_start [memory_field_start [[$block findInst u_bank0] getMaster]]

# Partition sites: lower left corner in um and orientation
# The west bank column starts so that the keep-out lies between its banks' link and memory pin fields, 2 um west of
# the memory field, since the keep-out's bands cannot also take the memory buses. The bank columns leave a 12 um
# channel, and the east banks are mirrored, so that all four memory-side pin fields face that channel. The scheduler
# sits on the core's first row, centred under the channel, where the memory hub is.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
# Placing a copy on the routing tracks moves it by up to 0.1 um, so the channel is planned 11.9 um wide to stay within 12 um.
set channel_width 11.9
set band_gap 3.6
# as in die_area.tcl
set spine_height 104.0
set lower_row [expr {$core_bottom + $sched_height + $band_gap}]
set upper_row [expr {$lower_row + $bank_height + $spine_height}]
set west_column [expr {$keepout_x + $keepout_size + 2.0 - $field_start}]
set east_column [expr {$west_column + $bank_width + $channel_width}]
if {$east_column + $bank_width > $core_east} {
  error [format "Slice floorplan: the east bank column ends at %.2f um, beyond the core (%.2f um)" \
    [expr {$east_column + $bank_width}] $core_east]
}
set channel_centre [expr {$east_column - $channel_width / 2}]
puts [format "Slice floorplan: memory field from bank x %.2f um, west column at %.2f um, channel centre %.2f um" \
  $field_start $west_column $channel_centre]
set partition_sites [dict create \
  u_bank0 [list $west_column $upper_row R0] \
  u_bank1 [list $east_column $upper_row MY] \
  u_bank2 [list $west_column $lower_row MX] \
  u_bank3 [list $east_column $lower_row R180] \
  u_sched [list [expr {$channel_centre - $sched_width / 2}] $core_bottom R0]]

# Place the partitions
# place_macro puts each copy's pins on the routing tracks. A copy mirrored across a vertical axis cannot have its M3
# and M5 pins on track together, since the two layers' track offsets differ by a quarter of their common pitch, so such
# a copy is placed exactly where the plan says and its off-track pins are left to pin access.
dict for {name site} $partition_sites {
  lassign $site x y orientation
  if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation} message]} {
    puts "Slice floorplan: $name cannot go on track in $orientation ($message), placed exactly"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  set box [[$block findInst $name] getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Slice floorplan: $name lies outside the core after placement"
  }
  puts [format "Slice floorplan: %-8s %-5s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Block the monitor keep-out
# No cells and no wires below M7 inside it, so it gets a hard placement blockage and obstructions on M1 to M6.
set keepout [list \
  [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu [expr {$keepout_x + $keepout_size}]] [ord::microns_to_dbu [expr {$keepout_y + $keepout_size}]]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
puts [format "Slice floorplan: monitor keep-out (%.3f %.3f) to (%.3f %.3f), M1 to M6 blocked" \
  $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# Split the rows that cross the keep-out
# The tap inserter cuts rows around macros but not around blockages, so its taps would otherwise land inside.
set keepout_west [lindex $keepout 0]
set keepout_south [lindex $keepout 1]
set keepout_east [lindex $keepout 2]
set keepout_north [lindex $keepout 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_south || [$box yMin] >= $keepout_north} continue
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orientation [$row getOrient]
  set sites [$row getSiteCount]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_west - $row_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
  set east_first [expr {($keepout_east - $row_x + $site_width - 1) / $site_width}]
  odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $site_width}] $row_y $orientation \
    HORIZONTAL [expr {$sites - $east_first}] $site_width
}
