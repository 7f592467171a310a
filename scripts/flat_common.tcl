# Flat timing session

namespace eval flat {
  variable failures 0
  variable partitions {}
  variable platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  proc judge {passed item detail} {
    variable failures
    set state [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
      incr failures
    }
    puts "flat: $state $item: $detail"
  }

  proc stop {message} {
    puts "flat: FAIL $message"
    exit 1
  }

  proc verdict {title} {
    variable failures
    if {$failures} {
      puts "flat: FAIL $title: $failures items"
      exit 1
    }
    puts "flat: PASS $title"
  }

  proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      stop "$variable: no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
    }
    return $::env($variable)
  }

  # Read the cells of one corner, then the three netlists, then each level's parasitics.
  proc load {mode corner} {
    variable platform
    variable partitions
    set corner_tag [dict get {slow SS fast FF} $corner]
    set netlists [list [input_file MSC_TOP_NETLIST] [input_file MSC_BANK_NETLIST] [input_file MSC_SCHED_NETLIST]]
    set parasitics [list [input_file MSC_TOP_SPEF] [input_file MSC_BANK_SPEF] [input_file MSC_SCHED_SPEF]]

    # read the cells of the corner
    # The SRAMs have a typical view only, and the libraries' first date stamp is the one that the flow reads.
    set libraries {}
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_*]]
        if {[llength $found] == 0} {
          stop "no $family $vt library at $corner_tag under $platform/lib/NLDM"
        }
        lappend libraries [lindex $found 0]
      }
    }
    foreach sram {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
      lappend libraries $platform/lib/NLDM/$sram.lib
    }
    puts "flat: reading [llength $libraries] libraries at $corner_tag"
    foreach library $libraries {
      read_liberty $library
    }

    # link the levels
    foreach netlist $netlists {
      puts "flat: reading $netlist"
      read_verilog $netlist
    }
    link_design msc_slice
    foreach cell [get_cells *] {
      set reference [get_property $cell ref_name]
      if {$reference in {msc_bank msc_sched}} {
        lappend partitions [get_full_name $cell]
      }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] != 5} {
      stop "found partitions {$partitions}, expected four banks and the scheduler"
    }

    # read the parasitics of each level
    puts "flat: reading [lindex $parasitics 0]"
    read_spef [lindex $parasitics 0]
    foreach instance $partitions {
      set spef [lindex $parasitics [expr {[string match u_bank* $instance] ? 1 : 2}]]
      puts "flat: reading $spef for $instance"
      read_spef -path $instance $spef
    }
    # Every driver whose net reaches a load must carry parasitics. A driver with no load has no wire to extract:
    # unread input ports, tie cells whose output is unused, and the tree builder's dummy loads.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set lines [split $annotation "\n"]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
      stop "cannot read report_parasitic_annotation: [lindex $lines 0]"
    }
    set partial_line [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {$partial_line < 0 || ![regexp {^Found (\d+) partially} [lindex $lines $partial_line] -> partial]} {
      stop "cannot read report_parasitic_annotation: no count of partially unannotated drivers"
    }
    if {$partial > 0} {
      stop "$partial drivers have partial parasitics"
    }
    set names [lsearch -all -inline -not -exact [lmap line [lrange $lines 1 [expr {$partial_line - 1}]] {string trim $line}] ""]
    if {[llength $names] != $listed} {
      stop "report_parasitic_annotation listed [llength $names] drivers, not $listed"
    }
    set unannotated {}
    set unloaded 0
    foreach name $names {
      set port [get_ports -quiet $name]
      set pin [expr {[llength $port] ? {} : [get_pins -quiet $name]}]
      if {[llength $port] == 0 && [llength $pin] == 0} {
        stop "cannot find the unannotated driver $name"
      }
      # a port's net carries the port's name
      set net [expr {[llength $port] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set loads {}
      if {[llength $net]} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    }
    puts "flat: $unloaded drivers without a load carry no parasitics"
    if {[llength $unannotated] > 0} {
      stop "[llength $unannotated] loaded nets have no parasitics, among them [lrange $unannotated 0 4]"
    }

    # constraints
    # The top's constraints hold for the whole slice, since the partitions' own add no exception. The SRAM derate is
    # the partitions' (only a typical view exists), applied here because the top's constraints know no SRAM.
    # The scan enable is held low only in sign-off sessions (the flow leaves it free to buffer it), so this session
    # says it is one.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc sdc/msc_slice_$mode.sdc
    set srams [get_lib_cells -quiet {*/fakeram7_64x28 */fakeram_256x128 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
    set_propagated_clock [all_clocks]
    puts "flat: $mode mode at the $corner corner, partitions $partitions"
  }

  # Latest (max) or earliest (min) arrival of a rising clock edge at a leaf pin, in ps, with its clock.
  proc arrival_with_clock {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set clock ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
        regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock
      }
    }
    $paths finish
    if {$found eq ""} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    return [list $found $clock]
  }

  # The arrival at a partition's clk pin is taken at the leaf inputs that the pin drives, since a hierarchical pin
  # has no timing vertex of its own.
  proc arrival {pin side} {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        stop "no net inside $name"
      }
      set loads {}
      foreach load [get_pins -quiet -of_objects $net] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend loads [lindex [arrival_with_clock $load $side] 0]
        }
      }
      if {[llength $loads] == 0} {
        stop "$name drives no leaf input"
      }
      return [tcl::mathfunc::$side {*}$loads]
    }
    return [lindex [arrival_with_clock $pin $side] 0]
  }

  # Every flop and SRAM clock pin, with its budget group, its partition instance (or top) and its late arrival.
  proc sinks {} {
    set pins [get_pins -quiet [sta::all_registers -clock_pins]]
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/clk]
    }
    set found {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {[string match ICG* $reference]} {
        continue
      }
      lassign [arrival_with_clock $pin max] time clock
      set instance top
      regexp {^(u_bank[0-3]|u_sched)/} $name -> instance
      if {$clock eq "hclk"} {
        set group hclk
      } elseif {[string match u_bank* $instance]} {
        switch -glob $reference {
          fakeram_256x128 { set group bank_data }
          fakeram7_64x28 { set group bank_tag }
          default { set group bank_flops }
        }
      } elseif {$instance eq "u_sched"} {
        set group [expr {[string match fake* $reference] ? "sched_wbuf" : "sched_flops"}]
      } elseif {[regexp {^\\?(u_intake|u_prefetcher|u_return)[./]} $name]} {
        set group link_hub
      } elseif {[regexp {^\\?u_mem_hub[./]} $name]} {
        set group memory_hub
      } elseif {[regexp {^\\?u_mc_port[./]} $name]} {
        set group controller_port
      } else {
        set group top_registers
      }
      dict set found $name [dict create group $group instance $instance arrival $time clock $clock]
    }
    puts "flat: [dict size $found] clock sinks"
    return $found
  }

  # The latency budget table of the plan: group, top part, partition part (empty for the top's own groups).
  proc read_budget {plan} {
    if {![file exists $plan]} {
      stop "no plan at $plan"
    }
    set stream [open $plan]
    set text [read $stream]
    close $stream
    set rows {
      bank_flops      {u_bank0.*flops}
      bank_data       {u_bank0.*data SRAM}
      bank_tag        {u_bank0.*tag SRAM}
      sched_flops     {u_sched.*flops}
      sched_wbuf      {u_sched.*write-buffer SRAM}
      link_hub        {top link hub}
      memory_hub      {top memory hub}
      controller_port {top controller-port registers}
      top_registers   {top registers, counters}
      hclk            {hclk.*tree}
    }
    set budget {}
    dict for {group pattern} $rows {
      set pattern [string map [list .* {[^\n]*}] $pattern]
      set row "\\* - \[^\\n\]*${pattern}\[^\\n\]*\\n\\s+- (\[0-9\]+|n/a)\\n\\s+- (\[0-9\]+|n/a)\\n\\s+- (\[0-9\]+)"
      if {![regexp $row $text -> top_part partition_part total]} {
        stop "latency budget row for $group not found in $plan"
      }
      if {$partition_part eq "n/a"} {
        set partition_part ""
      }
      if {$top_part + ($partition_part eq "" ? 0 : $partition_part) != $total} {
        stop "latency budget row for $group does not add up in $plan"
      }
      dict set budget $group [list $top_part $partition_part]
    }
    puts "flat: read [dict size $budget] budget rows from $plan"
    return $budget
  }
}
