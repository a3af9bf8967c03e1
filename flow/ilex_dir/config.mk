export ILEX_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export ILEX_FLOW = $(ILEX_ROOT)/flow/ilex_dir
export ILEX_BUILD ?= $(ILEX_ROOT)/build

export DESIGN_NAME = ilex_dir
export DESIGN_NICKNAME = ilex_dir
export PLATFORM = asap7

# SYNTHESIS
# The top is synthesized outside the flow with the partitions as black boxes.
export SYNTH_NETLIST_FILES = $(ILEX_BUILD)/ilex_dir/synth.v
export SDC_FILE = $(ILEX_FLOW)/flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(ILEX_ROOT)/flow/common/wire_rc.tcl

# DFFHQx4 has no scan twin. The platform bars every scan flop, but the swapped SDFH flops must stay sizable.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN*

# PARTITIONS
export ILEX_BANK_VIEWS = $(ILEX_BUILD)/ilex_bank/ilex_bank
export ILEX_SNOOP_VIEWS = $(ILEX_BUILD)/ilex_snoop/ilex_snoop
export ADDITIONAL_LEFS = $(ILEX_BANK_VIEWS).lef $(ILEX_SNOOP_VIEWS).lef
export ADDITIONAL_LIBS = $(ILEX_BANK_VIEWS)_slow.lib $(ILEX_SNOOP_VIEWS)_slow.lib
export ADDITIONAL_GDS = $(ILEX_BANK_VIEWS).gds $(ILEX_SNOOP_VIEWS).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ILEX_BANK_VIEWS)_slow.lib $(ILEX_SNOOP_VIEWS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ILEX_BANK_VIEWS)_fast.lib $(ILEX_SNOOP_VIEWS)_fast.lib

# FLOORPLAN
# floorplan.tcl sets the 2:1 outline again from the partition sizes. These figures are the first estimate.
export DIE_AREA = 0 0 533.52 266.76
export CORE_AREA = 0 0 533.52 266.76
export ILEX_CHANNEL_UM = 10.368
export ILEX_STRIP_UM = 60.48
export FOOTPRINT_TCL = $(ILEX_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ILEX_ROOT)/flow/common/scan_swap.tcl

# Pins take every track on two layers a side. The host pins need it to fit beside the strip.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Rows stop 1.08 um short of a partition on every side. The channels keep their rows, with a tap at each end, for
# buffers only: strip.tcl lays soft blockages over them.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 5 1.08
export PRE_TAPCELL_TCL = $(ILEX_FLOW)/west_column.tcl

# POWER GRID
export PDN_TCL = $(ILEX_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(ILEX_FLOW)/strip.tcl
export POST_GLOBAL_PLACE_TCL = $(ILEX_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(ILEX_FLOW)/post_resize.tcl

# CLOCK TREE AND REPAIR
# The partitions' clock pins carry their own insertion delay in their views, and the tree is balanced to it,
# so that the top's flops sit at the partitions' registers.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_size 24 -max_skew 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ILEX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ILEX_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ILEX_FLOW)/pre_global_route.tcl

include $(ILEX_ROOT)/flow/common/route.mk

# The top's own step after global routing: leaf buffers against clock slew, then the common report.
export POST_GLOBAL_ROUTE_TCL = $(ILEX_FLOW)/post_global_route.tcl
