FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM            = asap7
export DESIGN_NICKNAME     = $(DESIGN_NAME)
export WORK_HOME          ?= $(PROJECT_DIR)/build/flow/$(DESIGN_NAME)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)/synth.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export NUM_CORES           = 8

# The flow's hooks read the constraints again after the clock tree, when SDC_FILE is gone.
export LEVEL_SDC_FILE      = $(SDC_FILE)

# Repair sees the shift paths too, so scan_en and test_mode stay free of case analysis.
export SCAN_PINS_FREE      = 1

# LIBRARIES
# The first Vt gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT       ?= LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_DIR   = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS  = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
MACRO_LIBS  = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS    += $(MACRO_LEFS) $(BLOCK_VIEW_LEFS)
export ADDITIONAL_LIBS    += $(MACRO_LIBS)

# The macros have a typical view only, so every corner reads the same file. The typical corner
# serves the partitions' views alone.
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_VIEW_SLOW_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_VIEW_FAST_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_VIEW_TYPICAL_LIBS)

# The register files and the map ship without layout.
export GDS_ALLOW_EMPTY     = fake.*

# FLOORPLAN
export IO_CONSTRAINTS      = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL            ?= $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/save_floorplan_def.tcl
export MACRO_ROWS_HALO_X  ?= 2
export MACRO_ROWS_HALO_Y  ?= 1

# The macro placer soft-blocks this much around each fixed macro. Its default of 10 um would
# close every channel.
export MACRO_PLACE_HALO   ?= 2 2

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAIN_LIMIT       = 2000

# CLOCK TREE
# The skew bound keeps the registers of port paths near the mean arrival that the budgets count
# from. The slew aim leaves room under the 60 ps limit on clock pins at the typical corner.
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/parasitics.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -repair_clock_nets -max_skew 20 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# TIMING REPAIR
# The register files' inputs ask for about 50 ps of hold at every corner. The margins cover the
# gap between the flow's extraction and sign-off's.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
export ROUTED_SETUP_MARGIN   = 0
export ROUTED_HOLD_MARGIN    = 5
# Delay one clock buffer adds to an early input register at the slow corner (post_detail_route.tcl).
export CLOCK_DELAY_STEP      = 15
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl
