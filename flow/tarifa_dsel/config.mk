export DESIGN_NAME = tarifa_dsel
MACROS = fakeram7_2048x39

# The partitions come in as their routed views: abstract, GDS and one timing view a corner.
# A top placed before the partitions are routed (as in CI) has their placed abstracts and no
# timing views, so paths into the partitions are untimed there.
PARTITIONS = dsel_lane dsel_xbar
# Release 1.1's tops read the lane's ECO variant (LANE_VARIANT=eco), and release 1.2's the
# partitions' spare variants (LANE_VARIANT=spare, XBAR_VARIANT=spare or revision_b_spare).
LANE_VARIANT ?= base
XBAR_VARIANT ?= $(if $(filter b,$(REVISION)),revision_b,base)
PARTITION_VARIANT = $(if $(filter dsel_lane,$(1)),$(LANE_VARIANT),$(XBAR_VARIANT))
PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/$(call PARTITION_VARIANT,$(1))
BLOCK_VIEW_LEFS = $(foreach block,$(PARTITIONS),$(call PARTITION_RESULTS,$(block))/$(block).lef)
BLOCK_VIEW_SLOW_LIBS = $(wildcard $(foreach block,$(PARTITIONS),$(call PARTITION_RESULTS,$(block))/$(block)_slow.lib))
BLOCK_VIEW_FAST_LIBS = $(wildcard $(foreach block,$(PARTITIONS),$(call PARTITION_RESULTS,$(block))/$(block)_fast.lib))
BLOCK_VIEW_TYPICAL_LIBS = $(wildcard $(foreach block,$(PARTITIONS),$(call PARTITION_RESULTS,$(block))/$(block)_typical.lib))
export BLOCK_VIEW_LATENCIES = $(foreach block,$(PARTITIONS),$(block) $(call PARTITION_RESULTS,$(block))/$(block)_slow.latency_by_slew)
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(call PARTITION_RESULTS,$(block))/6_final.gds)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# OUTLINE
# The host interface takes the north-east third of the width and 40% of the height.
export DIE_AREA  = 0 0 479.808 0 479.808 108.0 319.824 108.0 319.824 180.0 0 180.0
# Rows stop two rails short of the notch's south edge, where a rail's vias to the straps would
# stand on the die's edge and be dropped.
export CORE_AREA = 0 0 479.808 0 479.808 107.46 319.824 107.46 319.824 180.0 0 180.0

# REVISION B
# The lower arm's east edge moves west by the defect-record writer's strip of 10.8 um, two pitches
# of the M7 supply straps, and the crossbar's revision B layout takes the lower arm. The lanes are
# revision A's. With strips of 13.5, 13.824 and 13.536 um the grid builder moved the pair of straps
# next to the new edge off its pitch, and the top's supply pins no longer matched revision A's.
ifeq ($(REVISION),b)
export FLOW_VARIANT = revision_b
export DIE_AREA  = 0 0 469.008 0 469.008 108.0 319.824 108.0 319.824 180.0 0 180.0
export CORE_AREA = 0 0 469.008 0 469.008 107.46 319.824 107.46 319.824 180.0 0 180.0
endif

# FLOORPLAN
export SCAN_CHAIN_BITS    = 40 41 42 43
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export MACRO_PLACE_HALO   = 1 1

# PLACEMENT
export PLACE_DENSITY = 0.50

# A stretch of the channel west of the map can be kept free of the top's own cells, from
# CHANNEL_BLOCKAGE's first to its second height. None is kept by default.
export CHANNEL_BLOCKAGE ?=

# CLOCK TREE
# The registers behind the pixel and reference inputs are clocked at the mean arrival that their
# budgets count from (post_cts.tcl).
export INPUT_REGISTER_PORTS = ref_valid ref_line ref_data* pix_*

# TIMING REPAIR
# The reference inputs missed hold by 6 ps at sign-off with the common margin of 15 ps, where the
# mean clock arrival that their budgets count from moved between the tree and the routed layout.
export HOLD_SLACK_MARGIN = 25

# Sign-off read the reference inputs' paths 6 ps slower than the flow's extraction did.
export ROUTED_SETUP_MARGIN = 10

# The early input registers' clock delay buffers took 22.7 to 26.3 ps each at the slow corner in
# sign-off's report of the top (post_detail_route.tcl).
export CLOCK_DELAY_STEP = 22.5

# ROUTING
# The 12 um channel beside the lanes carries the results of lanes 0 and 1, the register bus and
# the host logic past the notch's corner, where global routing at the platform's quarter held
# back fell short by some 7% of tracks. Less is held back on the upper layers, which carry long
# straight runs there. Detailed routing still leaves violations at that corner, where M6 alone
# crosses the map.
export MAX_ROUTING_LAYER   = M7
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.1

