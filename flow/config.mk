export PLATFORM    = asap7
export DESIGN_NAME = wimble_ahc

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/wimble_ahc_flow.sdc
export WIMBLE_SDC     = $(SDC_FILE)

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_256x256 fakeregfile_128x64
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The SRAM views are typical only, so the same Liberty file serves both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# FLOORPLAN
export WIMBLE_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(WIMBLE_FLOORPLAN_DIR)/area.mk
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/tapcell_post.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# REPAIR MARGINS
# R09 lost 20.9 ps of setup between the global-route repair (+0.5 ps) and sign-off's extraction (-20.4 ps), so every
# repair works to 25 ps. The transition and capacitance targets sit 20% under the library limits, because 9 slew misses
# with global-route parasitics became 159 with extracted ones.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ORFS clears SETUP_SLACK_MARGIN outside the stages that it knows use it, so the placement hook reads its own copy.
export WIMBLE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# CLOCK TREE
# The clock buffers are SLVT, because LVT ones left the tree over the 300 ps insertion aim at SS.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Leaves of 30 registers across 60 um reached 63.8 ps of clock-pin slew at TT in R09 and came last in the tree.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 50
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 12

# Scan chains stitched again in clock order after the tree
export WIMBLE_SCAN_HOLD_TARGET    = 12
export WIMBLE_SCAN_WINDOW         = 25
export WIMBLE_SCAN_HOP_CAP        = 40
export WIMBLE_SCAN_HANDOVER_SLACK = 60

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
