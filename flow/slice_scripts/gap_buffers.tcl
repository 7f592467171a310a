# Slice top, buffers at the ends of the gap over the scheduler
#
# The south band holds the scheduler (x 172.08 to 402.12 um) over its whole height, and the top routes no horizontal
# layer above M6, which the scheduler's abstract obstructs. A net of the south band that joins pins west of the
# scheduler to pins east of it can only pass through the 3.5 um gap between the scheduler and the lower bank row. The
# first global route draws such a net straight across the scheduler, where no gcell has capacity, and its two rip-up
# rounds end before they detour it. In the twelfth pass's run I the detailed route then left 456 of its 675 markers on
# two such nets: a branch of the core reset from the reset synchroniser (x 161.7, y 19.7 um) to the controller port,
# and a branch of parity_flip[3] from the register file to the east band.
#
# Before the first global route, each such net gets a buffer at the gap's end on its driver's side, which drives the
# net's pins on the far side. The buffer stands in the gap's row band, beside the scheduler, so that the pattern route
# from it to the far pins runs through the gap and then down, the one bend of its box that has tracks.

proc slice_gap_box {} {
  set block [ord::get_db_block]
  foreach name {u_sched u_bank2 u_bank3} {
    if {[$block findInst $name] eq "NULL"} {
      error "Slice gap buffers: no instance $name"
    }
  }
  set sched [[$block findInst u_sched] getBBox]
  set bank [[$block findInst u_bank2] getBBox]
  set gap_y0 [$sched yMax]
  set gap_y1 [$bank yMin]
  if {$gap_y1 <= $gap_y0} {
    error "Slice gap buffers: no gap between u_sched and u_bank2"
  }
  return [list [$sched xMin] $gap_y0 [$sched xMax] $gap_y1]
}

# the pins of a signal net with their places, the driver first: {kind object x y}
proc slice_gap_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set entry [list iterm $iterm $x $y]
    if {[$iterm isOutputSignal]} {
      lappend driver $entry
    } else {
      lappend loads $entry
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set entry [list bterm $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $driver $loads]
}

proc slice_gap_buffers {buffer_cell} {
  set block [ord::get_db_block]
  lassign [slice_gap_box] sched_x0 gap_y0 sched_x1 gap_y1
  set gap_mid [expr {($gap_y0 + $gap_y1) / 2}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "Slice gap buffers: no cell $buffer_cell"
  }
  set half_width [expr {[$master getWidth] / 2}]
  set clearance [ord::microns_to_dbu 1.0]
  puts [format "Slice gap buffers: scheduler x %.3f to %.3f um, gap y %.3f to %.3f um" \
    [ord::dbu_to_microns $sched_x0] [ord::dbu_to_microns $sched_x1] [ord::dbu_to_microns $gap_y0] \
    [ord::dbu_to_microns $gap_y1]]

  # Collect first: a buffer's new net must not be visited again.
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
    lassign [slice_gap_pins $net] driver loads
    if {[llength $driver] != 1 || [llength $loads] == 0} continue
    set in_band 1
    set west 0
    set east 0
    foreach pin [concat $driver $loads] {
      lassign $pin - - x y
      if {$y >= $gap_y0} {
        set in_band 0
        break
      }
      if {$x < $sched_x0} { incr west }
      if {$x > $sched_x1} { incr east }
    }
    if {$in_band && $west > 0 && $east > 0} {
      lappend crossing [list $net [lindex $driver 0] $loads]
    }
  }

  set inserted 0
  foreach entry $crossing {
    lassign $entry net driver loads
    lassign $driver - - driver_x -
    set driver_west [expr {$driver_x < ($sched_x0 + $sched_x1) / 2}]
    set far_pins {}
    set far_ports 0
    foreach pin $loads {
      lassign $pin kind object x -
      if {($driver_west && $x > $sched_x1) || (!$driver_west && $x < $sched_x0)} {
        if {$kind eq "bterm"} {
          incr far_ports
        } else {
          set pin_name [[$object getInst] getName]/[[$object getMTerm] getName]
          set pin [get_pins -quiet $pin_name]
          if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $object} {
            error "Slice gap buffers: no timing pin for $pin_name"
          }
          lappend far_pins $pin
        }
      }
    }
    if {$far_ports > 0 || [llength $far_pins] == 0} {
      puts "Slice gap buffers: [$net getName] left as it is ($far_ports ports and [llength $far_pins] pins beyond)"
      continue
    }
    if {$driver_west} {
      set x [expr {$sched_x0 - $clearance - $half_width}]
    } else {
      set x [expr {$sched_x1 + $clearance + $half_width}]
    }
    set name "gap_buffer_$inserted"
    insert_buffer -buffer_cell $buffer_cell -load_pins $far_pins -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $gap_mid]]
    puts [format "Slice gap buffers: %s drives %d pins of %s on the %s side from (%.3f, %.3f) um" $name \
      [llength $far_pins] [$net getName] [expr {$driver_west ? "east" : "west"}] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $gap_mid]]
    incr inserted
  }
  puts "Slice gap buffers: [llength $crossing] nets of the south band cross the scheduler, $inserted buffers inserted"
  return $inserted
}
