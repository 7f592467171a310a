# Slice top, ports and crossings

source /opt/signoff/sdc.tcl

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The hand-off timing views are written without input drivers, which would be counted into every arc of the model.
if {![info exists ::views_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports {mc_req_valid mc_req_write mc_req_addr* mc_req_id* mc_req_wdata* mc_rsp_credit mc_slice_ready}]

# link port
set link_inputs [get_ports {lk_req_valid lk_req_addr* lk_req_opcode* lk_req_tag* lk_req_wdata* lk_rsp_ready}]
set link_outputs [get_ports {lk_req_ready lk_rsp_valid lk_rsp_tag* lk_rsp_status* lk_rsp_data*}]
set_input_delay {*}[at_mean_arrival clk] -max 445 $link_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max 445 $link_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $link_outputs

# controller port
set controller_inputs [get_ports {mc_req_credit mc_rsp_valid mc_rsp_id* mc_rsp_data* mc_ctrl_ready}]
set controller_outputs [get_ports {mc_req_valid mc_req_write mc_req_addr* mc_req_id* mc_req_wdata* mc_rsp_credit mc_slice_ready}]
set_input_delay {*}[at_mean_arrival clk] -max 555 $controller_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $controller_inputs
set_output_delay {*}[at_mean_arrival clk] -max 555 $controller_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $controller_outputs

# AHB-Lite port and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}[at_mean_arrival hclk] -max 1100 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 1100 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# fabric reset sample
# hresetn reaches only the slave's sampler, which takes it on the falling edge of hclk, 150 ps after its 1.1 ns
# budget. Give the path until the next falling edge. A release that the sampler sees one cycle late changes nothing,
# because while the sample shows the reset the slave takes an address phase as it does when idle (the fabric reset
# test releases hresetn after the falling edge and checks the access in the first cycle after it). The assertion is
# asynchronous by the AHB-Lite rule, so any sample of it is as good as another.
set_multicycle_path -setup 2 -from [get_ports hresetn] -fall_to [get_clocks hclk]
set_multicycle_path -hold 1 -from [get_ports hresetn] -fall_to [get_clocks hclk]

# scan ports, 40% of the core period
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# core reset pin
# rst_n is asynchronous and reaches only the first stage of the reset synchronizer, which samples both of its edges.
# Bound its wire to one core period, so that the synchronizer sees a change within a cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check on rst_n, which has no clock to refer to.
set_false_path -hold -from [get_ports rst_n]

# register handshake between hclk and clk
# The request and acknowledge toggles pass through two-flop synchronizers, and the address, write data and read data
# that go with them are held until the far side has seen the toggle. Bound every path from hclk to clk to one core
# period, without clock latency.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Bound every path from clk to hclk alike, for the acknowledge, the read data and the core reset state.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The scheduler builds each request id as a 0 bit, two address bits and a three-bit tag (writes take id 0), so the
# id's top bit is a constant 0 for which its timing view has no arc, and the top's register of that bit would go
# untimed. It is held at that value.
set_case_analysis 0 [get_pins {u_sched/mc_req_id[5]}]
