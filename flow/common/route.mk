# ROUTING
# Included by each level's config.mk. The stage keys read this file and the route_*.tcl hooks only from global
# routing on, so a change here redoes routing and not the floorplan, placement or tree.
ROUTE_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Global routing keeps the flow's repair of slew, setup and hold on routed estimates. The hook then reports
# functional timing as sign-off would hold scan enable, and the layout SDC is restored for the rest of the flow.
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_COMMON_DIR)/route_grt_report.tcl

# The final report reads the extracted parasitics for each corner and times the functional mode.
export PRE_FINAL_REPORT_TCL = $(ROUTE_COMMON_DIR)/route_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(ROUTE_COMMON_DIR)/route_final_report.tcl

# The fakeram and fakeregfile masters have no layout, so the GDS merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
