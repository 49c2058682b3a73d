export DESIGN_NAME = dsel_xbar
MACROS = fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
# From the top's south channel up to the notch, and from the map's channel to the east channel. The
# width follows from 52% utilization at the placed area.
export DIE_AREA  = 0 0 147.042 102.87
export CORE_AREA = 0 0 147.042 102.87

# REVISION B
# The defect-record writer takes a strip of 13.536 um from the lower arm's east edge, which brings
# the crossbar to 57% utilization. The west and south edges and their pins stay where they are.
ifeq ($(REVISION),b)
export FLOW_VARIANT = revision_b
export DIE_AREA  = 0 0 133.488 102.87
export CORE_AREA = 0 0 133.488 102.87
endif

# FLOORPLAN
export PDN_TCL         = $(FLOW_DIR)/partition_pdn.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING
export MAX_ROUTING_LAYER = M6
