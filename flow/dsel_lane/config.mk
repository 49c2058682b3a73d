export DESIGN_NAME = dsel_lane
MACROS = fakeregfile_128x64 fakeregfile_32x46

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
export DIE_AREA  = 0 0 233.82 65.34
export CORE_AREA = 0 0 233.82 65.34

# FLOORPLAN
export PDN_TCL         = $(FLOW_DIR)/partition_pdn.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# PLACEMENT
export PLACE_DENSITY = 0.70

# ROUTING
export MAX_ROUTING_LAYER = M6
