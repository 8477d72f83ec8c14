# Lane partition settings

export DESIGN_NAME = scp_lane
export DESIGN_NICKNAME = scp_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/kit/ihp/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/scp_lane_flow.sdc

# Outline
# The first synthesis gave 288,500 um2 of logic without ABC's buffers, and
# 313,800 um2 once the flops are scan flops. With 17.5% for the tree and
# repair and 176,963 um2 of SRAM, 54% asks for 1,010,000 um2. A 2:1 top over
# four lanes and a 261 um strip then sets the lane to 771.84 x 1,307.88 um
# (1,608 sites by 346 rows). The core is inset by one site and one row.
export DIE_AREA = 0 0 771.84 1307.88
export CORE_AREA = 0.96 3.78 770.88 1304.10

# Macro keep-out (x and y, um)
export MACRO_PLACE_HALO = 10 10

# Placement
export PLACE_DENSITY = 0.60
