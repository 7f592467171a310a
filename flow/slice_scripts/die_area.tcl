# Slice die from the partition outlines

# Prints the die area and the core area, as ORFS wants them, from the SIZE lines of the bank's and the scheduler's
# abstracts. The rows stack from the south: the scheduler's band, the lower bank row, the spine and the upper bank row.
# The die is 1.4 times as wide as tall, with one free row at its south and north edges.
lassign $argv bank_lef sched_lef

proc outline {lef_path} {
  set lef_file [open $lef_path]
  set text [read $lef_file]
  close $lef_file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "die_area: no SIZE in $lef_path"
  }
  return [list $width $height]
}

lassign [outline $bank_lef] bank_width bank_height
lassign [outline $sched_lef] sched_width sched_height

# Stack the rows
# The scheduler's band leaves 3.6 um between it and the lower bank row. The spine is 104 um tall. At 68 um the hub's
# columns needed 102 to 114% of the spine's horizontal tracks in global routing, since only M2, M4 and M6 run east to
# west and the partitions block them. At 88 um (second to tenth pass) the global route still overflowed on those
# layers around the memory hub (tenth pass, run G: M2 2,722, M6 2,219, M4 1,035), with the hub's cells at about 22%
# of the spine's area there, so the spine gains 16 um (18% more of those tracks).
set row_height 0.27
set site_width 0.054
set band_gap 3.6
set spine_height 104.0
set stack [expr {$sched_height + $band_gap + 2 * $bank_height + $spine_height}]
set rows [expr {int(ceil($stack / $row_height - 1e-6))}]

# Size the die
# A die of n rows is 1.4 x n x 0.27 = 7n sites wide, so the aspect ratio is exact on the site grid.
set die_rows [expr {$rows + 2}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {7 * $die_rows * $site_width}]
set core_bottom $row_height
set core_top [expr {($rows + 1) * $row_height}]

puts [format "0 0 %.3f %.3f 0 %.3f %.3f %.3f" $die_width $die_height $core_bottom $die_width $core_top]
