export DESIGN_NAME = tarifa_dsel
MACROS = fakeram7_2048x39

PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/base
BLOCK_VIEW_LEFS = $(foreach block,dsel_lane dsel_xbar,$(call PARTITION_RESULTS,$(block))/$(block).lef)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
# The host interface takes the north-east third of the width and 40% of the height.
export DIE_AREA  = 0 0 377.784 0 377.784 171.792 251.856 171.792 251.856 286.32 0 286.32
# Rows stop two rails short of the notch's south edge, where a rail's vias to the straps would
# stand on the die's edge and be dropped.
export CORE_AREA = 0 0 377.784 0 377.784 171.252 251.856 171.252 251.856 286.32 0 286.32

# FLOORPLAN
export SCAN_CHAIN_BITS    = 40 41 42 43
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export MACRO_PLACE_HALO   = 1 1

# PLACEMENT
export PLACE_DENSITY = 0.50

# ROUTING
export MAX_ROUTING_LAYER = M7
