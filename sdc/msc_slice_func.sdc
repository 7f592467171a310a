# Slice top, functional mode

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the test reset bypass off, as every functional path is timed with it inactive.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable low at sign-off only, as the partitions do. Held low in the flow too, it was a constant net that
# the flow never buffered: in the fourth pass's placement it drove 10,674 scan flops, 17 clock gates and the five
# partitions' pins from its port, and after the second round of the top's detailed route it took part in 897 of the
# 7,952 markers (fifth pass).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source sdc/msc_slice_interfaces.sdc

# register handshake, hold
# Drop hold between clk and hclk, which are unrelated in this mode, so that no edge pairing exists to check. The shift
# mode keeps the check, since the tester drives both clocks with one waveform and chain 7 crosses from clk to hclk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan inputs in the functional mode
# A scan input reaches only SI pins of scan flops, through buffers and the partitions' chains, and an SI pin is
# captured only while scan_en is 1, which this mode never sets. The partitions' timing views keep the setup arcs of
# their scan inputs in every mode, and the scan flop's unconditional SI arcs ignore scan_en, so the setup check from
# these ports is dropped here. Hold stays, and the shift mode times both. scripts/scan_in_cone.tcl checks the
# structure on the flat netlists.
set_false_path -setup -from [get_ports scan_in*]
