# Slice top pins

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_of {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}

# Link port on the west edge, beside the spine and both bank rows
set link_bottom [edge_of u_bank2 yMin]
set_io_pin_constraint -pin_names [port_names lk_*] -region left:$link_bottom-$die_height
puts "Slice pins: link port on the west edge, y $link_bottom to $die_height um"

# Controller port on the east edge, within the south band
set controller_top [edge_of u_bank3 yMin]
set_io_pin_constraint -pin_names [port_names mc_*] -region right:0-$controller_top
puts "Slice pins: controller port on the east edge, y 0 to $controller_top um"

# AHB-Lite, clocks, resets and scan on the south edge, west of the scheduler
set south_end [expr {[edge_of u_sched xMin] - 2.0}]
set_io_pin_constraint -pin_names [port_names {ahb_* rst_n hclk hresetn scan_en test_mode scan_in* scan_out*}] \
  -region bottom:2-[expr {$south_end - 12.0}]
puts "Slice pins: AHB-Lite, clocks, resets and scan on the south edge, x 2 to $south_end um"

# Put the core clock at the east end of that field, nearest the trunk's rise and the scheduler. From the west
# corner the trunk reached the banks' clock pins 55 ps later.
set_io_pin_constraint -pin_names clk -region bottom:[expr {$south_end - 10.0}]-$south_end
