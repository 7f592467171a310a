# Slice top, net names apart from instance names

# The clock trunk names each buffer's output net after the buffer (clock_trunk_*, clock_tap_*, clock_delay_*). The
# database allows it, but a Verilog netlist may not declare a wire and an instance of one name, and the sign-off's
# netlist reader stopped on clock_delay_1 (fifth pass). Each such net is renamed NAME_net before the final netlist is
# written. Names only change; no connection does.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "unique names: $renamed nets renamed apart from instances"
