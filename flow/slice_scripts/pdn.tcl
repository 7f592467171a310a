# Slice top power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails
# The rails join the M7 straps through via stacks, so M3 to M6 stay free for the spine's buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Upper straps over the whole die
# Thin M7 pairs every 10.08 um keep 95% of M7's tracks for the top's signals over the partitions and still give each
# standard cell rail a via stack every 10 um. M8 and M9 carry no signals, so they are two-thirds metal: with 1.6 um
# straps every 30 um the grid between the bumps read over 8% of drop with the current spread along the partitions'
# supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.16 -spacing 4.88 -pitch 10.08 -offset 5.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Vias
# The default V8 array breaks the GDS wires, so it gets a wider cut pitch. The default V6 cuts of the rails' stacks stand
# 34 nm apart, and the deck wants 45 (V6.S.1-2-3): the whole run of top run G (eleventh pass) found 11,338 of them at
# the M7 straps' stacks, so the stack takes the partitions' V6 pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition supply pins
# Each partition brings its grid up to M6 pins, which the top's M7 straps join. The default V6 array stands 34 nm
# apart and the deck wants 45, so it gets a wider cut pitch.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch $partition_masters [$master getName]] < 0} {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
