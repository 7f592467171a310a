# Top level msc_slice

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_SCRIPTS = $(SLICE_ROOT)/flow/slice_scripts

export DESIGN_NAME = msc_slice
export DESIGN_NICKNAME = msc_slice
export PLATFORM = asap7
export NUM_CORES = 4

# Views of the hardened partitions
# Each folder holds NAME.lef, NAME.gds and NAME_slow.lib, NAME_typical.lib, NAME_fast.lib. slice.mk chooses them: the
# views of the routed partitions once delivered, and until then those that make slice-views writes from the placed
# partitions (no GDS).
export BANK_VIEWS ?= $(SLICE_ROOT)/build/views/msc_bank
export SCHED_VIEWS ?= $(SLICE_ROOT)/build/views/msc_sched
export ADDITIONAL_LEFS = $(BANK_VIEWS)/msc_bank.lef $(SCHED_VIEWS)/msc_sched.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/msc_bank_slow.lib $(SCHED_VIEWS)/msc_sched_slow.lib
export ADDITIONAL_GDS = $(wildcard $(BANK_VIEWS)/msc_bank.gds $(SCHED_VIEWS)/msc_sched.gds)
# The partitions' GDS name the SRAMs, whose kit views have no layout; the platform allows only fakeram cells empty,
# and the scheduler's register files are fakeregfile cells.
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The partitions' Liberty views stand in for their RTL, so the top elaborates against black boxes. Every module keeps
# its hierarchy, so that the floorplan finds the link hub and the memory hub by instance name.
SLICE_TOP_RTL ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(SLICE_ROOT)/rtl/common/msc_pkg.sv \
  $(filter-out %/msc_pkg.sv,$(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.sv))) \
  $(SLICE_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
# Register arrays become one register per entry before synthesis (synth_canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL = $(SLICE_SCRIPTS)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export SDC_FILE = $(SLICE_ROOT)/sdc/msc_slice_func.sdc
export SLICE_SDC = $(SDC_FILE)

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/msc_bank_slow.lib $(SCHED_VIEWS)/msc_sched_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/msc_bank_fast.lib $(SCHED_VIEWS)/msc_sched_fast.lib

# Floorplan
# The die follows from the partition outlines. die_area.tcl gives a die 1.4 times as wide as tall with one free row at
# its south and north edges, since pdngen drops the vias of a rail on the die's edge.
SLICE_OUTLINE := $(shell tclsh $(SLICE_SCRIPTS)/die_area.tcl $(BANK_VIEWS)/msc_bank.lef $(SCHED_VIEWS)/msc_sched.lef)
export DIE_AREA = $(wordlist 1,4,$(SLICE_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE))
# The floorplan hook also swaps the top's flops for scan flops.
export POST_FLOORPLAN_TCL = $(SLICE_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(SLICE_SCRIPTS)/pdn.tcl
export LAYER_PARASITICS_FILE = $(SLICE_SCRIPTS)/wire_rc.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
# The placement stage's repair buffers test_mode's net, which the constraints hold constant everywhere else.
export PRE_RESIZE_TCL = $(SLICE_SCRIPTS)/resize.tcl
# Fences hold the link hub and the memory hub in the spine, and soft blockages keep logic out of the channels.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_SCRIPTS)/regions.tcl
# The top's scan flops are stitched by location ahead of the partitions' chains once a first placement exists.
export PRE_GLOBAL_PLACE_TCL = $(SLICE_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_SCRIPTS)/region_buffers.tcl
# At 0.45 the memory hub's cells, 15% of their fence, packed to that density in the spine's lower half, and global
# route overflowed 8,358 there and in detours through the lower banks. At 0.30 they spread over more of the spine's
# height and the overflow was 4,150 (fourth pass), for 8% more placed wire length.
export PLACE_DENSITY = 0.30
# The detailed placement optimizer moves cells across fence edges (DPL-0008, 212 cells), so it is left out.
export ENABLE_DPO = 0
# The 3.5 um gap over the scheduler fills with the buffers of its buses, so the legalizer searches 108 um along the
# rows and 108 um up and down, four times its default. detailed_placement reads the bound in microns, and a cell that
# it cannot place within the bound stops the stage.
export DETAIL_PLACEMENT_ARGS = -max_displacement {108 108}

# Clock tree
# pre_cts.tcl builds the core clock trunk along the spine and adds its tap nets to CTS_ARGS (-clk_nets), so the tree
# builder makes only the leaf levels. The tree builder's dummy loads (337 of 558 clkload cells, in the channels and
# along the partitions' edges) could not be legalized (DPL-0036), so none are used.
export PRE_CTS_TCL = $(SLICE_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
# Slew and capacitance are repaired with a margin of 20% below Liberty's limits (320 ps at SS). The eighth pass's
# top run E, repaired to the limits themselves on the global route's parasitics, had 1,142 pins over the slew limit
# once routed (worst 580 ps; 794 of them in the memory hub, whose routes detour around the spine's crowded middle).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global router closes M7 over every partition unless the partitions are typed as core cells for the route
# (global_route.tcl). A route that still overflows keeps its overflow, skips the repair after it (whose incremental
# reroute ran over 20 minutes on the bank) and leaves the rest to a bounded detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/global_route.tcl
# A third rip-up round stopped the router with an edge usage of 65,535 near the lower banks' pin edge (GRT-0229).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 2 -congestion_report_iter_step 2 -allow_congestion -verbose
# The flow repairs slew, setup and hold on the global route's parasitics. Without that repair the fifth pass's top,
# repaired for setup on placement parasitics only (33 endpoints, worst -48 ps, repaired to +0.9 ps), missed setup by
# 218.3 ps once routed, at the memory hub's request register.
export SKIP_INCREMENTAL_REPAIR = 0
# The kit has no antenna rules, and on a route with overflow the antenna repair drops the routes (EST-0005 after it).
export SKIP_ANTENNA_REPAIR = 1
# The same after detailed routing. In the fifth pass the antenna check that follows the route ran single-threaded for
# over 20 minutes on the unbuffered scan enable (10,697 pins), whose wires it merges shape by shape, and the routed
# database was saved from the running session. The flow's last antenna check after the route still runs.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router's rounds are set in the route stage's hook, so that a change reruns that stage only.
export PRE_DETAIL_ROUTE_TCL = $(SLICE_SCRIPTS)/detail_route.tcl
export PRE_FINAL_REPORT_TCL = $(SLICE_SCRIPTS)/pre_final_report.tcl
export SKIP_REPORT_METRICS = 1
# Keep the database of a global route that overflows, so that its congestion can be studied.
export GENERATE_ARTIFACTS_ON_FAILURE = 1
