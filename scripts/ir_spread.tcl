# Static drop of the top with each partition's current spread over its supply pins
#
# Stands in for sign-off's ir check, which feeds each hardened partition's whole current into one node at its centre
# (see signoff/pending). Run by scripts/ir_spread.py, which writes the inputs:
#   MSC_IR_ODB      routed top database
#   MSC_IR_NET      supply net (VDD or VSS)
#   MSC_IR_POWER    file of "instance watts" lines: the top's cells, and each partition instance's total
#   MSC_IR_SOURCES  file of "layer x y" lines in um: the bumps' feed points on this net
#   MSC_IR_RC       the platform's setRC.tcl (wire resistance per um and via resistance per cut)
#   MSC_IR_M8M9     resistance per um of M8 and M9, which the platform leaves out (flow/slice_scripts/layer_rc.tcl)
#   MSC_IR_OUT      folder for the voltage file
#   MSC_IR_PHASE    prepare: add the sinks and the feed points and write MSC_IR_OUT/NET.odb; solve: read that and solve
#                   (the timer knows no cell made after it read the database, so each phase has a session of its own)
#   MSC_IR_MODE     spread: each partition's power goes to sinks at the vias that join its M6 supply pins to the top's
#                   M7 straps over it, in equal parts; centre: all of it to the one such via nearest the partition's
#                   centre, which is about what sign-off's check does (used to see this check fail)
# A sink is a one-pin cell made here, with its pin on M7 over the via.

proc fail {message} {
  puts "ir_spread: FAIL $message"
  exit 1
}

foreach name {MSC_IR_ODB MSC_IR_NET MSC_IR_POWER MSC_IR_SOURCES MSC_IR_RC MSC_IR_M8M9 MSC_IR_OUT MSC_IR_MODE MSC_IR_PHASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {MSC_IR_ODB MSC_IR_POWER MSC_IR_SOURCES MSC_IR_RC} {
  if {![file exists $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
set net_name $::env(MSC_IR_NET)
set mode $::env(MSC_IR_MODE)
if {$mode ni {spread centre}} {
  fail "MSC_IR_MODE is $mode, not spread or centre"
}
set out $::env(MSC_IR_OUT)
file mkdir $out
set phase $::env(MSC_IR_PHASE)
if {$phase ni {prepare solve}} {
  fail "MSC_IR_PHASE is $phase, not prepare or solve"
}

# Power of each instance
set power_file [open $::env(MSC_IR_POWER)]
set powers [dict create]
foreach line [split [read $power_file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    fail "unparsed power line: $line"
  }
  dict set powers [lindex $line 0] [lindex $line 1]
}
close $power_file

if {$phase eq "solve"} {
  if {![file exists $out/$net_name.odb] || ![file exists $out/$net_name.sinks.txt]} {
    fail "no prepared database $out/$net_name.odb"
  }
  read_db $out/$net_name.odb
  set block [ord::get_db_block]
  foreach layer {M1 M7 M8 M9 V6} {
    puts [format "ir_spread: %s reads %.4f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
  }
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    } elseif {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
    }
  }
  set sink_file [open $out/$net_name.sinks.txt]
  foreach line [split [read $sink_file] "\n"] {
    if {[string trim $line] eq ""} continue
    dict set powers [lindex $line 0] [lindex $line 1]
  }
  close $sink_file
  set matched 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
      set total [expr {$total + [dict get $powers $name]}]
      incr matched
    }
  }
  puts [format "ir_spread: %d instances with power, %.2f mW in all" $matched [expr {1000.0 * $total}]]
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  puts "ir_spread: done"
  exit 0
}

read_db $::env(MSC_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name"
}

# Sheet resistance of each routing layer from its resistance per um at its minimum width; via resistance per cut
set rc_file [open $::env(MSC_IR_RC)]
set rc_text [read $rc_file]
close $rc_file
set per_um [dict create]
set per_cut [dict create]
foreach line [split $rc_text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}
lassign $::env(MSC_IR_M8M9) m8 m9
dict set per_um M8 $m8
dict set per_um M9 $m9
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $per_um $layer]} {
    fail "no resistance for $layer in $::env(MSC_IR_RC)"
  }
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  # kohm per um times the minimum width in um gives kohm a square
  set sheet [expr {1000.0 * [dict get $per_um $layer] * $width}]
  $tech_layer setResistance $sheet
  puts [format "ir_spread: %s %.4f ohm a square" $layer $sheet]
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $per_cut $via]} {
    # V8 is missing from older copies of the platform's file; V7's value stands in
    if {$via eq "V8" && [dict exists $per_cut V7]} {
      dict set per_cut V8 [dict get $per_cut V7]
    } else {
      fail "no resistance for $via in $::env(MSC_IR_RC)"
    }
  }
  [$tech findLayer $via] setResistance [expr {1000.0 * [dict get $per_cut $via]}]
}

# A one-pin sink cell with its pin on M7
set library [odb::dbLib_create [ord::get_db] msc_ir_sinks $tech]
set sink_master [odb::dbMaster_create $library MSC_IR_SINK]
$sink_master setType CORE
set half [expr {round(0.05 * $dbu)}]
$sink_master setWidth [expr {2 * $half}]
$sink_master setHeight [expr {2 * $half}]
set sink_term [odb::dbMTerm_create $sink_master $net_name INOUT [$net getSigType]]
set sink_pin [odb::dbMPin_create $sink_term]
odb::dbBox_create $sink_pin [$tech findLayer M7] 0 0 [expr {2 * $half}] [expr {2 * $half}]
$sink_master setFrozen

# Sinks at the M6 to M7 vias over each partition
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set partitions {}
set sink_lines {}
set total_partition_watts 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $powers $name]} {
    fail "no power for partition $name"
  }
  set box [$inst getBBox]
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[$via getBottomLayer] ne $m6 || [$via getTopLayer] ne $m7} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
      lappend points [list $x $y]
    }
  }
  set points [lsort -unique $points]
  if {[llength $points] == 0} {
    fail "no M6 to M7 via of $net_name over $name"
  }
  if {$mode eq "centre"} {
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set best 1e18
    foreach point $points {
      lassign $point x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [list $point]
      }
    }
    set points $nearest
  }
  set watts [dict get $powers $name]
  set share [expr {$watts / [llength $points]}]
  set index 0
  foreach point $points {
    lassign $point x y
    set sink [odb::dbInst_create $block $sink_master "msc_ir_sink_${name}_[incr index]"]
    $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    lappend sink_lines "[$sink getName] $share"
  }
  set total_partition_watts [expr {$total_partition_watts + $watts}]
  lappend partitions $name
  puts [format "ir_spread: %s %.2f mW over %d vias" $name [expr {1000.0 * $watts}] [llength $points]]
}

# The top's own cells
set matched 0
set total_cell_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name] && [lsearch -exact $partitions $name] < 0} {
    set total_cell_watts [expr {$total_cell_watts + [dict get $powers $name]}]
    incr matched
  }
}
puts [format "ir_spread: %d of the top's instances have power, %.2f mW; partitions %.2f mW" $matched \
  [expr {1000.0 * $total_cell_watts}] [expr {1000.0 * $total_partition_watts}]]
if {$matched == 0} {
  fail "no instance of the power file is in the database"
}
# The partitions' own power moves to their sinks.
foreach name $partitions {
  lappend sink_lines "$name 0.0"
}

# Feed the net only at the bumps: its pins become plain wires, and the feed points become its one pin
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net msc_ir_source]
}
set pin [odb::dbBPin_create $port]
set source_file [open $::env(MSC_IR_SOURCES)]
set sources 0
foreach line [split [read $source_file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    fail "unparsed source line: $line"
  }
  lassign $line layer x y
  set layer_object [$tech findLayer $layer]
  if {$layer_object eq "NULL"} {
    fail "no layer $layer for a source"
  }
  odb::dbBox_create $pin $layer_object [expr {round(($x - 1.0) * $dbu)}] [expr {round(($y - 1.0) * $dbu)}] \
    [expr {round(($x + 1.0) * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
  incr sources
}
close $source_file
if {$sources == 0} {
  fail "no source for $net_name"
}
$pin setPlacementStatus FIRM
puts "ir_spread: $net_name fed at $sources points"

set sink_file [open $out/$net_name.sinks.txt w]
puts $sink_file [join $sink_lines "\n"]
close $sink_file
write_db $out/$net_name.odb
puts "ir_spread: prepared $out/$net_name.odb"
