export DESIGN_NAME = dsel_xbar
MACROS = fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
export DIE_AREA  = 0 0 92.556 166.59
export CORE_AREA = 0 0 92.556 166.59

# FLOORPLAN
export PDN_TCL         = $(FLOW_DIR)/partition_pdn.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING
export MAX_ROUTING_LAYER = M6
