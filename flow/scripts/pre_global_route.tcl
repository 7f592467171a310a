# Partition global routing preparation

# Take the tree builder's double-spacing rule off the clock nets.
# With it, global routing gave up the rule one clock net at a time, each after five more rounds, and did not finish.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "global route: non-default rule taken off $count clock nets"

# Route the bank's clock trunks on M5 and M6 only.
# The data SRAMs obstruct M1 to M4, and trunks allowed on M4 detoured around them at three to five times their span.
# Leaf nets keep the signal layers.
if {$::env(DESIGN_NAME) eq "msc_bank"} {
  set_routing_layers -clock M5-M6
  puts "global route: clock trunks on M5 and M6"
}

# Give the partitions' global route more rounds, and let the reroutes after the flow's repair keep the overflow that
# the first route left. With M5 straps every 2.7 um the scheduler's first route ended with 11 overflow after five
# rounds, and a reroute that allows none stopped the stage (GRT-0116). The detailed router clears overflow of that size.
# The bank is repaired after its clock tree only, and its routed database's misses are left to its ECO stage.
# Repaired after its tree only, its routed setup missed by 215.8 ps and hold by 85.1 ps, and its detailed route left
# 14 markers after twenty rounds. Repaired on the global route's parasitics (sixth and seventh passes: 477 slew
# buffers, setup to -6.2 ps), its detailed route did not converge: 2,097 markers after 17 rounds, all of them in the
# south-west port band (x 0 to 60 um, y 0 to 20 um), where cells fill 77 to 88% of the area and nearly 40% of them
# are the tree stage's hold cells.
# Antenna repair is left out on the bank: the kit has no antenna rules, and on a route with overflow the repair drops
# the routes, so that the parasitics estimate after it fails (EST-0005).
if {$::env(DESIGN_NAME) eq "msc_bank"} {
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
}
if {$::env(DESIGN_NAME) in {msc_bank msc_sched}} {
  set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose"
  if {$::env(DESIGN_NAME) eq "msc_bank"} {
    set ::env(SKIP_ANTENNA_REPAIR) 1
  }
  rename global_route msc_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
      lappend args -allow_congestion
    }
    msc_global_route {*}$args
  }
  puts "global route: $::env(GLOBAL_ROUTE_ARGS), reroutes after repair allow overflow"
}

# Leave out the flow's incremental reroutes where nothing is repaired between them.
# Each of them would stop the stage on the overflow that the first route allowed (GRT-0116).
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  rename global_route msc_global_route_unrepaired
  proc global_route {args} {
    if {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0} {
      puts "global route: no incremental reroute, since nothing was repaired"
      return
    }
    msc_global_route_unrepaired {*}$args
  }
}
