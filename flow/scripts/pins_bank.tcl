# Bank pin fields

source [file join [file dirname [info script]] pins_common.tcl]

# Every port lies on the south edge, between the outer data SRAMs. A pin under an outer SRAM can rise only on M5
# between the grid's straps, and the first route stalled there with over 2,000 markers. The link field ends short of
# the west inner SRAM and the memory field starts 6 um into the east inner one, so that the top's monitor keep-out
# (25 um) fits between the two fields with the control pins.
lassign [macro_boxes fakeram_256x128] west_outer west_inner east_inner east_outer
set link_start [expr {[lindex $west_outer 2] + 0.5}]
set link_end [expr {[lindex $west_inner 0] - 2.0}]
set memory_start [expr {[lindex $east_inner 0] + 6.0}]
set memory_end [expr {[lindex $east_outer 0] - 0.5}]
set control_field [format "%.2f-%.2f" [expr {[lindex $west_inner 2] + 0.5}] [expr {[lindex $east_inner 0] - 0.5}]]

# The data buses run west to east in bit order, as the data SRAMs hold them, with the two directions interleaved.
# The narrow fields sit at the middle, between the line halves.
set link_ports [concat \
  [interleave req_wdata rsp_data 0 255] \
  [ports_matching {req_valid req_credit req_op* req_addr* req_tag* rsp_valid rsp_credit rsp_tag* rsp_status*}] \
  [interleave req_wdata rsp_data 256 511]]
spread_ports $link_ports bottom $link_start $link_end 16

# clock, reset, scan, configuration and events
set_io_pin_constraint -pin_names [ports_matching {clk rst_n scan_* test_mode cfg_* evt_* ready}] -region bottom:$control_field

# memory requests and fills
set memory_ports [concat \
  [interleave mreq_data fill_data 0 255] \
  [ports_matching {mreq_valid mreq_credit mreq_kind* mreq_addr* mreq_id* fill_valid fill_credit fill_id*}] \
  [interleave mreq_data fill_data 256 511]]
spread_ports $memory_ports bottom $memory_start $memory_end 16
