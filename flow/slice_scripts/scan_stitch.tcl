# Slice scan chains

# The RTL runs each of the eight chains from its scan_in pin through partition chains to its scan_out pin:
# chains 0 to 3 through u_bank0 and u_bank2, chains 4 to 7 through u_bank1, u_bank3 and u_sched. Here the top's
# own scan flops are put behind the last partition of each chain, so that every partition's scan input keeps the
# net that the RTL gives it and only the scan_out pins are rewired. The fabric clock's flops end chain 7, behind a
# lock-up latch on clk, since the chain changes clock there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {10.8 * $dbu}]

# trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# collect the top's scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_port [$inst findITerm CLK]] {
    clk {
      lappend core_flops $entry
    }
    hclk {
      lappend fabric_flops $entry
    }
    default {
      error "scan stitching: [$inst getName] is clocked by neither clk nor hclk"
    }
  }
}
puts "scan stitching: [llength $core_flops] flops on clk, [llength $fabric_flops] on hclk"
if {[llength $core_flops] < $chain_count} {
  error "scan stitching: only [llength $core_flops] scan flops on clk"
}

# order a group of flops in bands from the south, turning at every band
proc snake {flops band_height} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
  }
  set ordered {}
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set turn [expr {!$turn}]
  }
  return $ordered
}

# link a list of flops after a net and return the last output net
proc link_flops {flops previous_net} {
  set block [ord::get_db_block]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_link"]
    }
    set previous_net [$output getNet]
  }
  return $previous_net
}

# Split the core flops into vertical strips, one chain each, with lengths within one flop.
set core_flops [lsort -integer -index 1 $core_flops]
set flop_count [llength $core_flops]
set first 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $core_flops $first [expr {$first + $length - 1}]]
  incr first $length

  # take the chain's last partition pin off the scan output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    error "scan stitching: scan_out\[$chain\] is not connected"
  }
  set partition_pins [$port_net getITerms]
  if {[llength $partition_pins] != 1 || ![[lindex $partition_pins 0] isOutputSignal]} {
    error "scan stitching: scan_out\[$chain\] has [llength $partition_pins] cell pins, not one partition output"
  }
  set partition_pin [lindex $partition_pins 0]
  $partition_pin disconnect
  set previous_net [odb::dbNet_create $block "scan_chain_${chain}_partitions"]
  $partition_pin connect $previous_net

  # The chain runs from the strip's north band to its south band, so that it ends near its scan_out pin on the south
  # edge. Run from the south, chain 6 ended in the memory hub, and its scan_out path (timed against 40% of the period
  # in the functional mode) missed setup by 105 ps once the spine was 104 um tall (eleventh pass, run H).
  set ordered [lreverse [snake $strip $band_height]]
  set previous_net [link_flops $ordered $previous_net]
  set last_flop [lindex $ordered end 0]

  # End chain 7 with the fabric flops, behind a lock-up latch that holds the last clk bit through the high phase of clk.
  if {$chain == $chain_count - 1 && [llength $fabric_flops] > 0} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_clk]
    [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    [$latch findITerm D] connect $previous_net
    set previous_net [odb::dbNet_create $block scan_lockup_clk_q]
    [$latch findITerm Q] connect $previous_net
    set box [$last_flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    set fabric_order [lreverse [snake $fabric_flops $band_height]]
    set previous_net [link_flops $fabric_order $previous_net]
    set last_flop [lindex $fabric_order end 0]
    puts "scan stitching: chain $chain ends with scan_lockup_clk and [llength $fabric_flops] hclk flops"
  }

  # The last flop's inverted output is a functional net, so a buffer drives the scan output from it.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  set box [$last_flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan stitching: chain $chain has [llength $strip] clk flops behind [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"
}

# the global placer's target, read by the flow after this hook
source [file join [file dirname [info script]] global_place.tcl]
