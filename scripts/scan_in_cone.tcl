# Scan input cones

# Run from the repository's root with sta. MSC_TOP_NETLIST, MSC_BANK_NETLIST and MSC_SCHED_NETLIST are the levels'
# netlists after scan stitching. MSC_CONE_PORTS names the ports to check (scan_in* by default).

source [file join [file dirname [info script]] flat_common.tcl]

# read the cells and link the levels
set platform $flat::platform
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*]]
    if {[llength $found] == 0} {
      flat::stop "no $family $vt library under $platform/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
foreach variable {MSC_TOP_NETLIST MSC_BANK_NETLIST MSC_SCHED_NETLIST} {
  set netlist [flat::input_file $variable]
  puts "scan_in_cone: reading $netlist"
  read_verilog $netlist
}
link_design msc_slice

# find the scan enable's network
# scan_en must reach its loads through buffers alone, so that every SE pin that it reaches is low when it is low.
set enable_port [get_ports -quiet scan_en]
if {[llength $enable_port] != 1} {
  flat::stop "no scan_en port"
}
set enable_other {}
foreach cell [get_fanout -from $enable_port -flat -only_cells] {
  set reference [get_property $cell ref_name]
  if {$reference eq "msc_slice"} {
    continue
  }
  if {![regexp {^(BUF|HB|SDFH|ICG|DLL)} $reference]} {
    lappend enable_other "[get_full_name $cell] ($reference)"
  }
}
flat::judge [expr {[llength $enable_other] == 0}] enable/scan_en \
  [format "%d cells other than buffers and scan loads %s" [llength $enable_other] [lrange $enable_other 0 4]]
set enable_pins [dict create]
foreach pin [get_fanout -from $enable_port -flat -endpoints_only] {
  dict set enable_pins [get_full_name $pin] 1
}
puts "scan_in_cone: scan_en reaches [dict size $enable_pins] endpoints"

# check each port's cone
set pattern [flat::setting MSC_CONE_PORTS scan_in*]
set ports [get_ports -quiet $pattern]
if {[llength $ports] == 0} {
  flat::stop "no port matches $pattern"
}
foreach port $ports {
  set port_name [get_full_name $port]
  set endpoints [get_fanout -from $port -flat -endpoints_only]
  set cells [get_fanout -from $port -flat -only_cells]
  set other_cells {}
  foreach cell $cells {
    set reference [get_property $cell ref_name]
    if {$reference eq "msc_slice"} {
      continue
    }
    if {![regexp {^(BUF|INV|HB|SDFH)} $reference]} {
      lappend other_cells "[get_full_name $cell] ($reference)"
    }
  }
  set other_endpoints {}
  set scan_inputs 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "SI"} {
      lappend other_endpoints $name
      continue
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {![dict exists $enable_pins [get_full_name $enable]]} {
      lappend other_endpoints "$name (SE not on scan_en)"
      continue
    }
    incr scan_inputs
  }
  flat::judge [expr {$scan_inputs > 0 && [llength $other_endpoints] == 0 && [llength $other_cells] == 0}] \
    cone/$port_name [format "%d SI pins enabled by scan_en, %d other endpoints %s, %d other cells %s" \
    $scan_inputs [llength $other_endpoints] [lrange $other_endpoints 0 4] [llength $other_cells] \
    [lrange $other_cells 0 4]]
}

flat::verdict "scan input cones"
