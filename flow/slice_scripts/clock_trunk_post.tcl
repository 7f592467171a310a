# Slice core clock taps after the tree

set block [ord::get_db_block]

proc clock_registers {net registers_name} {
  upvar $registers_name registers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      clock_registers [[$inst findITerm GCLK] getNet] registers
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_registers [$output getNet] registers
        }
      }
    }
  }
}

# the clock gates below a net, through the tree's buffers
proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend gates {*}[clock_gates [$output getNet]]
        }
      }
    }
  }
  return $gates
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Find the registers below each tap, and below each clock gate of a gate tap
set taps {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} {
    continue
  }
  set registers {}
  clock_registers [[$inst findITerm Y] getNet] registers
  lappend taps [list $inst $registers]
  if {[string match *_gate [$inst getName]]} {
    foreach gate [clock_gates [[$inst findITerm Y] getNet]] {
      set gate_registers {}
      clock_registers [[$gate findITerm GCLK] getNet] gate_registers
      if {[llength $gate_registers]} {
        lappend gates [list $gate $gate_registers [$inst getName]]
      }
    }
  }
}

# Bring each register group to its budget
# The budget gives the top's register groups 500 ps at their mean, moved by the offset that the trunk step found.
# Delay cells go in front of a register tap, behind the buffer that isolates it from the trunk. Behind a gate tap they
# go in front of each clock gate, whose branches the tree builder does not balance: in the tenth pass's run G, padded
# at the tap, the memory hub's gated branches spread from 367 to 422 ps at FF (fill landing 0 against the fill
# registers), and the hold repair put 4,485 delay cells on the memory hub's landing and fill data and 1,968 on the
# return network's landing data.
set register_target [expr {$::register_budget + $::clock_budget_offset}]
update_clock_parasitics

# Pad, legalize, and pad again for what the legalizer moved
foreach pass {1 2} {
  foreach tap $taps {
    lassign $tap inst registers
    if {[string match *_gate [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    pad_clock_load [$inst findITerm A] $register_target [list mean_arrival $registers]
    $inst setDoNotTouch 1
  }
  foreach entry $gates {
    lassign $entry gate registers
    pad_clock_load [$gate findITerm CLK] $register_target [list mean_arrival $registers]
  }
  detailed_placement
  update_clock_parasitics
}
foreach tap $taps {
  lassign $tap inst registers
  set arrival [mean_arrival $registers]
  puts [format "Clock taps: %s registers at %.1f ps mean (target %.1f)" [$inst getName] $arrival $register_target]
}
foreach entry $gates {
  lassign $entry gate registers tap
  set arrivals {}
  foreach iterm $registers {
    lappend arrivals [clock_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Clock gates: %s (%s) %d registers, %.1f to %.1f ps, mean %.1f (target %.1f)" [$gate getName] $tap \
    [llength $registers] [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $registers] $register_target]
}

# Bring the fabric clock's registers to the same target
# In a shift both clocks come from one tester waveform, and chain 7 and the register handshake cross between them,
# while the flow repairs hold only on the functional constraints, where those paths are false. Left at the 70 ps of
# its own tree, hclk missed hold into the clk registers by 362.1 ps at SS (fifteenth pass, run K). The delay cells go
# between the port and the tree's root buffer.
set_propagated_clock [get_clocks hclk]
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_registers {}
clock_registers $fabric_net fabric_registers
set fabric_loads {}
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fabric_loads $iterm
  }
}
if {[llength $fabric_loads] > 1} {
  set fabric_root [add_clock_buffer clock_delay_fabric_root BUFx4_ASAP7_75t_SL {*}[centroid $fabric_loads] \
    $fabric_net $fabric_loads]
  set fabric_loads [list [$fabric_root findITerm A]]
}
update_clock_parasitics
foreach pass {1 2} {
  pad_clock_load [lindex $fabric_loads 0] $register_target [list mean_arrival $fabric_registers]
  detailed_placement
  update_clock_parasitics
}
set arrivals {}
foreach iterm $fabric_registers {
  lappend arrivals [clock_arrival $iterm]
}
set arrivals [lsort -real $arrivals]
puts [format "Clock taps: hclk %d registers, %.1f to %.1f ps, mean %.1f (target %.1f)" [llength $fabric_registers] \
  [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $fabric_registers] $register_target]

# Hold the delay cells in place
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
