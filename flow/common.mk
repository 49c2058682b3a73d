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

# The macros have a typical view only, so both corners read the same file.
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_VIEW_SLOW_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_VIEW_FAST_LIBS)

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
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER   = M2
