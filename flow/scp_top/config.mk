# Top level settings

export DESIGN_NAME = scp_top
export DESIGN_NICKNAME = scp_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/kit/ihp/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/scp_top_func.sdc

# Lane views
# These are the routed lane's views once make views has written them, and
# the placed lane's abstract before that, which serves synthesis alone.
LANE_VIEWS = $(PROJECT_ROOT)/build/scp_lane/views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/scp_lane.lef
export ADDITIONAL_SLOW_LIBS += $(LANE_VIEWS)/scp_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(LANE_VIEWS)/scp_lane_fast.lib
export ADDITIONAL_TYP_LIBS += $(LANE_VIEWS)/scp_lane_typ.lib
export ADDITIONAL_GDS += $(LANE_VIEWS)/scp_lane.gds

# Outline, derived from the lane's size
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl

# Keep-out round lanes and tables (x and y, um); the band under the lanes
# must keep three rows for the port buffers
export MACRO_PLACE_HALO = 2 2

# Placement
# Slew and capacitance are repaired with a margin, because the routed bus
# band loads the long nets beyond their estimates (run route-03).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1

# Routability-driven placement is off: the lanes block Metal1 to Metal5 over
# most of the die, the placer's congestion estimate saturates and its cell
# inflation diverged (GPL-0305). The report's global route shows the congestion.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The top's branches run up to 2 mm across the strip, and small buffers left
# them too slow once routed: at the slow corner 0.51 ns at a branch's far
# end, 0.30 ns at clock gates and 0.25 ns at registers (run route-14). The
# top keeps the tree builder's own choice, which is what release 1.0 built.
export CTS_BUF_LIST = sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_SINK_BUF = sg13g2_buf_16

# Spare cells
# The routed top of release 1.0 holds 7,893 standard cells of its own besides
# fill, antenna diodes included, so 1% is 79 cells, or 6 clusters of 13. The
# exchange registers stand beside every lane's north pins along the whole
# strip, so the exchange takes three clusters, and the top gets 7 (91 cells).
export SPARE_CLUSTERS = 7
export SPARE_UNITS = exchange:u_exchange/:3 turn_tracker:u_turn_tracker/ \
  coefficient_control:u_coefficient_control/ register_file:u_register_file/ \
  ring_node:u_ring_node/

# Routing
# Diodes at the lanes' edges go in before global routing. From there on the
# estimates take the wire capacitance that extraction gives, and the repair is
# repeated on the final global routes.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_repair.tcl
