export DESIGN_NAME = dsel_lane
MACROS = fakeregfile_128x64 fakeregfile_32x46

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
# One row of macros along the north edge. The die's height and the map beside the lanes' east
# ends set the length, and the height follows from 63% utilization at the placed area.
export DIE_AREA  = 0 0 285.282 36.72
export CORE_AREA = 0 0 285.282 36.72

# FLOORPLAN
export PDN_TCL         = $(FLOW_DIR)/partition_pdn.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# PLACEMENT
export PLACE_DENSITY = 0.70

# CLOCK TREE
# To reach the registers in the strip west of the reference buffers, the tree builder padded a
# branch with BUFx2 and BUFx3 stages, which came out 78 ps after the mean once routed. Built from
# BUFx4 and up, that branch ends 41 ps after it.
export CTS_ARGS = -repair_clock_nets -max_skew 20 -max_sink_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# ROUTING
# Less is held back on the upper layers, since M6 alone crosses the tall files.
export MAX_ROUTING_LAYER   = M6
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.2 M4 0.15 M5 0.1 M6 0.1
