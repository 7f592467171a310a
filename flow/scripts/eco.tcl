# Routed-database ECO

# settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "eco: $name is not set"
  }
  return $default
}

set platform [setting ECO_PLATFORM]
set results [setting ECO_RESULTS]
set vt_tags [lmap vt [setting ECO_VT "LVT RVT SLVT"] { string map {VT ""} $vt }]
# Macro names may be separated by commas, so that a make recipe can pass them in one word.
set macros [string map {, " "} [setting ECO_MACROS none]]
set started [clock seconds]
file mkdir $results/libs
proc progress {text} {
  puts [format "eco %4d min: %s" [expr {([clock seconds] - $::started) / 60}] $text]
}

# figures for the log before and after
proc report_figures {label} {
  set clock_over 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      incr clock_over
    }
  }
  progress [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps, %d slew and %d capacitance violations, %d clock pins over %s ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $clock_over $::clock_slew_limit]
}

# Read the sequential views as sign-off reads them, without the when condition on the ICG clock arc, so that repair
# works on the timing that sign-off judges. With the condition the timer passes no clock edge through a gate whose
# enable is held at 1. The copies are made at run time in the results folder.
define_corners slow fast
set libdir $platform/lib/NLDM
foreach {corner kit_corner} {slow SS fast FF} {
  foreach tag $vt_tags {
    foreach view [list AO_${tag}VT_${kit_corner}_nldm_211120 INVBUF_${tag}VT_${kit_corner}_nldm_220122 \
      OA_${tag}VT_${kit_corner}_nldm_211120 SIMPLE_${tag}VT_${kit_corner}_nldm_211120] {
      read_liberty -corner $corner $libdir/asap7sc7p5t_$view.lib.gz
    }
    set sequential asap7sc7p5t_SEQ_${tag}VT_${kit_corner}_nldm_220123.lib
    set file [open $libdir/$sequential]
    set text [read $file]
    close $file
    regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
    set file [open $results/libs/$sequential w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $results/libs/$sequential
  }
  if {$macros ne "none"} {
    foreach macro $macros {
      read_liberty -corner $corner $libdir/$macro.lib
    }
  }
}

# read the routed design and its parasitics
read_db [setting ECO_ODB]
set block [ord::get_db_block]
set design [$block getName]
source $platform/setRC.tcl
read_spef -corner slow [setting ECO_SPEF_SLOW]
read_spef -corner fast [setting ECO_SPEF_FAST]

# Read the constraints once the parasitics are in.
# Port budgets refer to the register whose clock arrives nearest the mean, and read before the parasitics the
# choice fell on a register 39 ps later than sign-off's, which made 44.9 ps of setup misses out of 5.7.
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
set_propagated_clock [all_clocks]
set_dont_use [setting ECO_DONT_USE]
set clock_slew_limit [setting ECO_CLOCK_SLEW 55]
progress "$design read, [llength [$block getInsts]] instances"
report_figures "before"

# record the cells before any edit
remove_fillers
proc net_signatures {{with_cells 1}} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$with_cells} {
        append pin " [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      }
      lappend pins $pin
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set signatures_before [net_signatures]
set connections_before [net_signatures 0]

# A net that the repairs add or change has no extracted parasitics, and the timer would take it as a bare pin load.
# Give each such net a wire load from its bounding box instead. Without it a buffered input port looked 70 ps fast
# at hold.
proc load_changed_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set per_micron [setting ECO_WIRE_CAP 0.2]
  set count 0
  dict for {name signature} [net_signatures 0] {
    if {[dict exists $::connections_before $name] && [dict get $::connections_before $name] eq $signature} {
      continue
    }
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    set sta_net [get_nets -quiet $name]
    if {[llength $xs] < 2 || $sta_net eq ""} {
      continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_load [expr {($width + $height) * $per_micron / $dbu}] $sta_net
    incr count
  }
  progress "wire loads set on $count added or changed nets"
}

# start incremental global route
set_routing_layers -signal [setting ECO_ROUTING_LAYERS M2-M6]
set_routing_layers -clock [setting ECO_CLOCK_LAYERS M4-M6]
set_global_routing_layer_adjustment [setting ECO_ROUTING_LAYERS M2-M6] 0.25
global_route -start_incremental
progress "incremental global route started"

# repair slew and capacitance
repair_design -verbose
load_changed_wires
report_figures "after repair_design"

# Split each clock net whose register pins see a slow edge. The slow pins move in groups, sorted along x, to a new
# clock buffer at each group's centre, so the long leaf wires are driven again near their sinks.
set buffer_master [[ord::get_db] findMaster [setting ECO_CLOCK_BUFFER BUFx8_ASAP7_75t_SL]]
set cluster_size [setting ECO_CLOCK_CLUSTER 8]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set clock_buffers 0
dict for {net_name iterms} $slow_pins {
  set parent [$block findNet $net_name]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms]
  for {set first 0} {$first < [llength $sorted]} {incr first $cluster_size} {
    set group [lrange $sorted $first [expr {$first + $cluster_size - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    # Skip names that an earlier round took.
    while {[$block findInst "clkbuf_eco_$clock_buffers"] ne "NULL" || [$block findNet "clknet_eco_$clock_buffers"] ne "NULL"} {
      incr clock_buffers
    }
    set name "clkbuf_eco_$clock_buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "clknet_eco_$clock_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    progress "clock split: $name takes [llength $group] pins off $net_name"
    incr clock_buffers
  }
}
load_changed_wires
report_figures "after clock split"

# repair setup
set setup_margin [setting ECO_SETUP_MARGIN 0]
repair_timing -setup -setup_margin $setup_margin -verbose
load_changed_wires
report_figures "after setup repair"

# repair hold with the delay cells, which are barred outside hold repair
set hold_cells [get_lib_cells [setting ECO_HOLD_CELLS */HB*xp67_ASAP7_75t_*]]
unset_dont_use $hold_cells
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# Repair hold twice, and each time move the new hold buffers beside their loads. Repair puts a buffer at the driver,
# where a delay cell then drove a long input wire at 296 ps of slew and cost 78 ps of setup. The move takes some of
# the delay away again, which the second round makes up.
for {set round 0} {$round < 2} {incr round} {
  repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 4] -setup_margin $setup_margin -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr loads
      }
    }
    if {$loads > 0} {
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    }
  }
  load_changed_wires
  report_figures "after hold repair round $round"
}

set_dont_use $hold_cells
report_check_types -max_slew -max_capacitance -violators

# legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give every pin of a net to be routed an access point.
# A cell that the ECO placed can cover the access points of a neighbour's pin, and the router then stops on that
# pin (DRT-1231, seen on a scan enable in the bank). Each cell with such a pin moves a few sites along its row.
proc pins_without_access {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock] || [llength [$iterm getPrefAccessPoints]] > 0} {
        continue
      }
      dict set cells [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  return $cells
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
  pin_access
  set stuck [pins_without_access]
  progress "pin access round $round: [dict size $stuck] cells with a pin that has no access point"
  if {[dict size $stuck] == 0} {
    break
  }
  if {[dict size $stuck] > 100} {
    error "eco: [dict size $stuck] cells with a pin that has no access point, more than moving cells can mend"
  }
  dict for {name pin} $stuck {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + (2 * $round - 1) * $site_width * ($round % 2 ? 1 : -1)}] $y
    progress "  moved $name ($pin)"
  }
  detailed_placement
}

check_placement -verbose

# count the edits
set inserted 0
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr inserted
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr sized
  }
}
set removed [expr {[dict size $masters_before] + $inserted - [llength [$block getInsts]]}]
progress "edits: $inserted cells inserted ($clock_buffers clock buffers), $sized resized, $removed removed"

# Take the wires off every net whose pins, cells or cell positions changed, so that it is routed again, or with
# ECO_ROUTE_FRESH off every signal net.
# Routed around the kept wiring, the bank's 4,251 changed nets left 23,067 markers after the first round and 1,015
# after the twelfth (fourth pass), while the bank's first route of all its nets was down to 120 after its sixth round.
# In the router's public source (FlexDR::main) kept wiring is held fixed only in the first three rounds.
set fresh [setting ECO_ROUTE_FRESH 0]
set rerouted 0
dict for {name signature} [net_signatures] {
  if {!$fresh && [dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
progress "$rerouted nets to route again"

# end incremental global route
global_route -end_incremental -allow_congestion -verbose
progress "incremental global route done"

# Wait for memory before the detailed route, because other routes may run beside this one.
set memory_needed [setting ECO_MEMORY_GB 22]
while 1 {
  set available [lindex [regexp -inline -line {^Mem:.*} [exec free -g]] 0 6]
  if {$available >= $memory_needed} {
    break
  }
  progress "waiting for memory: $available GB available, $memory_needed needed"
  after 60000
}

# detailed route
detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter [setting ECO_ROUTE_ITERATIONS 20] -verbose 1
progress "detailed route done"

# fill and connect the supplies
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement [setting ECO_FILL_CELLS $fill_cells]
global_connect
check_placement

# write the database, DEF and netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
write_verilog -remove_cells $physical_only $results/6_final.v

# extract parasitics as the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting ECO_RC_RULES $platform/rcx_patterns.rules]
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
report_figures "after route, flow extraction"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# stream the GDS from the DEF
set lefs [list $platform/lef/[setting ECO_TECH_LEF asap7_tech_1x_201209.lef]]
set gds_files {}
foreach tag $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {$macros ne "none"} {
  foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
  }
}
exec python3 [setting ECO_FLOW_HOME]/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $results/klayout.lyt --lef-files {*}$lefs --reference-dir $results >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) [setting ECO_GDS_ALLOW_EMPTY fake.*]
exec klayout -zz -rd design_name=$design -rd in_def=$results/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$results/6_final.gds -rd tech_file=$results/klayout.lyt -rd layer_map= \
  -r [setting ECO_FLOW_HOME]/util/def2stream.py >@ stdout 2>@ stderr
progress "GDS written"

# peak memory of this session
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
progress [format "done, peak memory %.1f GB" [expr {$peak_kb / 1048576.0}]]
