# Bank partition flow settings

export MSC_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export MSC_SCRIPTS = $(MSC_ROOT)/flow/scripts

# design
export PLATFORM = asap7
export DESIGN_NAME = msc_bank
export DESIGN_NICKNAME = msc_bank
export VERILOG_FILES = $(addprefix $(MSC_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(MSC_ROOT)/designs/msc_bank.json))
export SDC_FILE = $(MSC_ROOT)/sdc/msc_bank_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*
export NUM_CORES = 4

# synthesis at the slow corner
# The stock adder map and ABC's delay script both gave slow logic at this size, so map without them and keep SLVT last.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_CANONICALIZE_TCL = $(MSC_SCRIPTS)/synth_keep_copies.tcl

# floorplan
# Cells, tree and hold buffers came to about 4,300 um2 after the first clock tree. With the SRAMs' 5,969 um2 an
# outline of 199.8 x 95.04 um holds them at 54%. The extra height leaves a band under the data SRAMs for the port
# registers and the extra width a channel between the inner data SRAMs.
export DIE_AREA = 0 0 199.8 95.04
export CORE_AREA = 1.08 1.08 198.72 93.96
# The macro placer still checks that each fixed macro fits with its halo, and a data SRAM leaves under 4 um of core height.
export MACRO_PLACE_HALO = 1 1
export MACRO_PLACEMENT_TCL = $(MSC_SCRIPTS)/macro_place_bank.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(MSC_SCRIPTS)/post_floorplan.tcl
export PDN_TCL = $(MSC_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(MSC_SCRIPTS)/pins_bank.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL = $(MSC_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MSC_SCRIPTS)/port_registers_release.tcl
export POST_DETAIL_PLACE_TCL = $(MSC_SCRIPTS)/post_detail_place.tcl

# repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold inside a partition reads a few picoseconds worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 8
# Slew and capacitance are repaired with a margin of 20% below the SDC's 250 ps: the routed bank of the eighth pass,
# repaired to the limit on placement parasitics, had 813 pins over it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# clock tree
# SRAM clock pins are hung on the register tree, and the constraints are read again once the tree is built.
export PRE_CTS_TCL = $(MSC_SCRIPTS)/cts_prepare.tcl
# Levels are balanced across the clock gates' subtrees, whose registers otherwise ran 190 ps ahead of the rest.
# SLVT buffers keep the insertion delay down, at under 2% of the cells.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MSC_SCRIPTS)/post_cts.tcl
export MSC_FLOW_SDC = $(MSC_ROOT)/sdc/msc_bank_func.sdc

# routing
# Global routing keeps going with some overflow after a few rounds, and detailed routing clears it.
export PRE_GLOBAL_ROUTE_TCL = $(MSC_SCRIPTS)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
# Bound detailed routing, which otherwise may run all 64 rounds on the last few markers.
export DETAILED_ROUTE_END_ITERATION = 20
