# Slice top, scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan shift on and the reset synchronizer bypassed, as they are for the whole of a shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source sdc/msc_slice_interfaces.sdc

# last bits of chain 7
# Chain 7 ends on the hclk flops, so its last flop drives scan_out[7] from hclk, while the port's budget is counted
# from clk. The interfaces bound every path from hclk to clk to one core period for the register handshake, which
# left this shift path 1.111 ns less the port's 4 ns budget (-3.04 ns in the eighth pass's whole run). In a shift
# both clocks run at the shift period, so the path gets one shift period, less the port's budget as before.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_ports {scan_out[7]}]
