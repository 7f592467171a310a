# Partition timing repair after the clock tree

# Drive each SRAM clock pin from a buffer of its own beside the pin, fed from the net that feeds the nearest leaf buffer.
# The SRAM is then clocked with the registers. A pin hung straight on a leaf net (25 fF and a long wire) came 260 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Only leaves that the clock port reaches through buffers alone qualify. A leaf behind a clock gate stops with its enable.
proc ungated {leaf} {
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "*BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaves that drive clock gates sit a level above the registers and would clock an SRAM about 40 ps early.
proc drives_gate {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]] && [ungated $inst] && ![drives_gate $inst]} {
    lappend leaves $inst
  }
}
puts "clock tree: [llength $leaves] leaf buffers on the free-running clock"
if {[llength $::sram_clock_pins] > 0 && [llength $leaves] == 0} {
  error "clock tree: no leaf buffers to feed the SRAM clock pins"
}
# The bank's data SRAMs are clocked early, from the level above the leaves' inputs: their write data then meets the
# SRAM's 50 ps hold time without delay cells. The ninth pass's bank, clocked with its registers, missed setup by
# 181.6 ps at data SRAM 3's write data, 0.50 ns of which were four delay cells that the hold repair had put between
# the write-data select and the pin; the data SRAMs' read paths had 243 to 414 ps to spare.
set early_sram_masters {fakeram_256x128}
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set sram [$block findInst $name]
  set iterm [$sram findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # nearest leaf buffer
  set nearest ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  # An early SRAM takes its buffer's input one level further up the tree.
  if {[lsearch -exact $early_sram_masters [[$sram getMaster] getName]] >= 0} {
    set driver ""
    foreach other [$parent_net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match "*BUF*" [[$driver getMaster] getName]]} {
      error "clock tree: no buffer drives [$parent_net getName] above $name"
    }
    set parent_net [[$driver findITerm A] getNet]
  }

  # buffer outside the SRAM, on the side of its pin
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$sram getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - int(3.0 * $dbu) - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + int(3.0 * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name $pin_name on clkbuf_sram_$count, fed from [$parent_net getName] beside [$nearest getName]"
  incr count
}

# balance the clock gates' branches against the free-running registers
source [file join [file dirname [info script]] clock_gate_balance.tcl]

# order each scan chain by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MSC_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Repair slew and capacitance on the nets that this stage changed: the clock gates' copies in each logic column take
# their enable from the original gate's net, and the scan chains are stitched again. Without this repair the routed
# bank had its worst slew at the fill buffer's clock-gate enables (1.10 ns against 250 ps, eighth pass).
repair_design_helper

# repair setup, then hold with margin
repair_timing_helper -setup

# Repair hold with the delay cells, which the platform bars with the other xp cells. One HB4xp67 gives the delay of
# several buffers, and buffers alone took 15.8% of the bank's cell area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold repair at this size needs more buffers than the default limit of 20%.
# If it still reaches its limit, the database is kept and the paths left over are reported, so that routing can go on.
if {[catch {repair_timing_helper -hold -max_buffer_percent 50} message]} {
  puts "hold repair stopped: $message"
  report_worst_slack -min
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
