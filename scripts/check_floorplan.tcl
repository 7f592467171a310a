# Partition floorplan and scan check
#
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# with MSC_DESIGN (msc_bank or msc_sched), MSC_CONFIG (its config.mk) and MSC_ODB (a placed database) in the environment.

set design $::env(MSC_DESIGN)
set config_file $::env(MSC_CONFIG)
set odb_file $::env(MSC_ODB)
set failures 0

proc pass {item detail} {
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

proc expect {item condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $item $detail
  } else {
    fail $item $detail
  }
}

# floorplan targets
# Outline, utilization and the pin fields follow the plan's floorplan. The outlines were sized at
# the specified utilizations from the first clock trees (the scheduler came out more than twice its
# planned size). The bank's memory field starts east of the middle channel, short of the plan's
# 130 um, and neither data field reaches under an outer data SRAM.
set targets {
  msc_bank {
    width 199.8 height 95.0 utilization 54.0
    macros {fakeram_256x128 {MY R0 MY R0} fakeram7_64x28 {R0 R0 R0 R0}}
    full_height fakeram_256x128
    sides {{req_* rsp_*} BOTTOM {mreq_* fill_*} BOTTOM {clk rst_n scan_* test_mode cfg_* evt_* ready} BOTTOM}
    fields {{req_* rsp_*} 17.8 85 {mreq_* fill_*} 118 182 {clk rst_n scan_* test_mode cfg_* evt_* ready} 98 116}
  }
  msc_sched {
    width 230.0 height 81.5 utilization 52.0
    macros {fakeregfile_64x64 {MY MY MY MY MY MY MY MY}}
    full_height {}
    sides {{mreq_* fill_*} TOP {mc_*} RIGHT {clk rst_n scan_* test_mode cfg_* evt_* wbuf_waiting*} LEFT}
    fields {}
  }
}
set target [dict get $targets $design]
set utilization_tolerance 5.0
set outline_tolerance 2.0
set scan_chains 4
set slvt_limit 28.0
set top_layer M6

# read the flow settings
puts "check: reading $config_file"
set settings [dict create]
set stream [open $config_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

# check the routing layers in the settings
expect settings/max_routing_layer {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer} \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set io_layers [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
expect settings/pin_layers {[lsearch -exact -not $io_layers M1] >= 0 && [lsearch -regexp $io_layers {^M[7-9]$}] < 0} \
  "pin layers $io_layers"
expect settings/vt_order {[lindex [dict get $settings ASAP7_USE_VT] 0] eq "LVT"} \
  "ASAP7_USE_VT is [dict get $settings ASAP7_USE_VT], LVT first"
expect settings/corners {[dict get $settings CORNERS] eq "slow fast"} "CORNERS is [dict get $settings CORNERS]"

puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# check the outline
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
expect outline {abs($die_width - [dict get $target width]) <= $outline_tolerance && abs($die_height - [dict get $target height]) <= $outline_tolerance} \
  [format "die %.2f x %.2f um, plan %.1f x %.1f um" $die_width $die_height [dict get $target width] [dict get $target height]]

# sort instances into macros, standard cells and fill
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt_count
    }
  }
}

# check utilization and the SLVT share
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
expect utilization {abs($utilization - [dict get $target utilization]) <= $utilization_tolerance} \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area [dict get $target utilization] $utilization_tolerance]
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
expect slvt_share {$slvt_share <= $slvt_limit} [format "%.1f%% of %d cells are SLVT, limit %.0f%%" $slvt_share $cell_count $slvt_limit]

# check macro orientations, west to east
dict for {master_name orients} [dict get $target macros] {
  set placed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend placed [list [[$inst getBBox] xMin] [[$inst getBBox] yMax] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  set placed [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $placed]]
  set seen {}
  set fixed 1
  foreach entry $placed {
    lappend seen [lindex $entry 2]
    if {[lindex $entry 3] ni {FIRM LOCKED COVER}} {
      set fixed 0
    }
  }
  expect macro_orientation/$master_name {[lsort $seen] eq [lsort $orients] && ($master_name ne "fakeram_256x128" || $seen eq $orients)} \
    "[llength $placed] placed as $seen, plan $orients"
  expect macro_fixed/$master_name {$fixed} "placement status of every $master_name is fixed"
}

# check that the data SRAMs are full-height columns
foreach master_name [dict get $target full_height] {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      set share [expr {100.0 * [[$inst getBBox] getDY] / [$core dy]}]
      expect full_height/[$inst getName] {$share >= 90.0} [format "%.0f%% of the core height" $share]
    }
  }
}

# Check the keep-outs: no standard cell may lie within the macros' row halo.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
expect keep_out {[llength $intruders] == 0} "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# check pin sides, fields and layers
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= $die_y0} { return [list BOTTOM [$box xMin] [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {[$box yMax] >= $die_y1} { return [list TOP [$box xMin] [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {[$box xMin] <= $die_x0} { return [list LEFT [$box yMin] [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {[$box xMax] >= $die_x1} { return [list RIGHT [$box yMin] [[lindex [$bpin getBoxes] 0] getTechLayer]] }
  }
  return {NONE 0 NULL}
}
set wrong_side {}
set wrong_field {}
set wrong_layer {}
set matched 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_side $bterm] side offset layer
  set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  if {$side in {TOP BOTTOM} && $layer_name ni {M3 M5}} {
    lappend wrong_layer "$name on $layer_name"
  }
  if {$side in {LEFT RIGHT} && $layer_name ni {M4 M6}} {
    lappend wrong_layer "$name on $layer_name"
  }
  foreach {patterns wanted} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr matched
        if {$side ne $wanted} {
          lappend wrong_side "$name on $side"
        }
        break
      }
    }
  }
  foreach {patterns low high} [dict get $target fields] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set x [expr {$offset / $dbu}]
        if {$x < $low || $x > $high} {
          lappend wrong_field [format "%s at %.1f um" $name $x]
        }
        break
      }
    }
  }
}
expect pin_sides {[llength $wrong_side] == 0 && $matched > 0} "$matched pins checked, [llength $wrong_side] on the wrong edge [lrange $wrong_side 0 2]"
expect pin_fields {[llength $wrong_field] == 0} "[llength $wrong_field] pins outside their field [lrange $wrong_field 0 2]"
expect pin_layers {[llength $wrong_layer] == 0} "[llength $wrong_layer] pins on a wrong layer [lrange $wrong_layer 0 2]"

# check that no wire or supply pin lies above the top routing layer
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
expect routing_layers {$high_wires == 0} "$high_wires supply shapes above $top_layer"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
expect supply_pins {$supply_layers eq $top_layer} "supply pins on $supply_layers"

# Trace each chain from its scan input through the scan flops to its scan output.
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match "SDFH*" $master_name]} {
    incr scan_flops
  } elseif {[string match "DFF*" $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
set unsynchronized {}
foreach name $plain_flops {
  if {![string match -nocase "*sync*" $name]} {
    lappend unsynchronized $name
  }
}
expect scan_replaced {[llength $unsynchronized] == 0} \
  "$scan_flops scan flops, [llength $plain_flops] plain flops, [llength $unsynchronized] of them outside a synchronizer [lrange $unsynchronized 0 2]"

# Repair and port buffering may put buffers or inverter pairs into a chain, so the trace passes through them.
proc chain_step {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list end NULL]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" $master_name]} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list broken NULL]
}

set on_chain 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_step $net $chain] kind inst
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    if {[string match -nocase "*sync*" [$inst getName]]} {
      fail scan_chain/$chain "passes a synchronizer flop [$inst getName]"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  incr on_chain $length
  expect scan_chain/$chain {$ended && $length > 0} "$length flops from scan_in\[$chain\], [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
}
expect scan_coverage {$on_chain == $scan_flops} "$on_chain of $scan_flops scan flops on the chains, lengths $lengths"
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  expect scan_balance {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"
}

# check that every macro is placed inside the core, on the manufacturing grid, and apart from the others
set grid [[$block getTech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  set overlaps {}
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend overlaps $other_name
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  expect macro_legal/$name {$inside && $on_grid && $placed && [llength $overlaps] == 0} \
    "inside core $inside, on grid $on_grid, placed $placed, overlaps [expr {[llength $overlaps] ? $overlaps : "none"}]"
}

# check that every supply pin of every instance is on a supply net of its kind
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
expect supply_connected {$unconnected == 0} "$unconnected supply pins off their nets[expr {$unconnected ? ", first $first_unconnected" : ""}]"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
