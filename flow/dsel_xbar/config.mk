export DESIGN_NAME = dsel_xbar
MACROS = fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
# From the top's south channel up to the notch, and from the map's channel to the east channel. The
# width follows from 52% utilization at the placed area.
export DIE_AREA  = 0 0 147.042 102.87
export CORE_AREA = 0 0 147.042 102.87

# REVISION B
# The defect-record writer takes a strip of 10.8 um from the lower arm's east edge, which brings
# the crossbar to 55.9% utilization, within two points of 57%. The west and south edges and their pins stay where they are.
ifeq ($(REVISION),b)
export FLOW_VARIANT = revision_b
export DIE_AREA  = 0 0 136.242 102.87
export CORE_AREA = 0 0 136.242 102.87

# The narrower crossbar's input registers missed setup by 6.2 ps once routed, and by 5.0 ps with
# 10 ps in hand at the routed stage, which then timed them against the tree's mean arrival. As at
# the top, the routed stage now reads the constraints again and gives early input registers delay
# on their own clock pins (post_cts.tcl, post_detail_route.tcl); the flow's final report then
# reads -0.1 ps (5 ps in hand made it -6.6 ps).
export INPUT_REGISTER_PORTS = lane_*
endif

# FLOORPLAN
export PDN_TCL         = $(FLOW_DIR)/partition_pdn.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING
export MAX_ROUTING_LAYER = M6
