LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
BUILD_DIR := $(abspath $(LEVEL_DIR)/../../build/ilex_bank)

export DESIGN_NAME = ilex_bank
export DESIGN_NICKNAME = ilex_bank
export PLATFORM = asap7
export FLOW_VARIANT = base

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export LEVEL_SDC = $(LEVEL_DIR)/flow.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform bars every scan flop, but the swapped SDFH flops must stay sizable.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
# Rows stop four rows (1.08 um) short of every macro. The hold bands in front of the pins come on top.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
# The pins keep the places that the top's strip wiring was laid out against. Left to the pin placer, they follow
# each netlist's placement, and after the bank's last RTL change 313 of 459 moved by more than 5 um.
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pin_positions.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(COMMON_DIR)/port_cells.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(COMMON_DIR)/macro_clock_detach.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
# The macro clock pins stand in a window 100 ps below the latest register (flow/common/post_cts.tcl).
export ILEX_MACRO_CLOCKS = skew_window
export SKIP_CTS_REPAIR_TIMING = 1
# CTS_ARGS replaces the flow's other tree settings, the buffer list included. With BUFx16f at the top
# and no BUFx4, the bank's tree came to 272 to 290 ps and 18 ps of skew, against 301 to 335 ps with BUFx4.
export CTS_ARGS = -max_skew 60 -sink_clustering_size 24 -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Flat timing reads hold inside a block a few ps worse than the block alone, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

export SKIP_REPORT_METRICS = 1

include $(COMMON_DIR)/route.mk
