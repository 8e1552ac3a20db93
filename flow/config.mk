export DESIGN_NAME = accentor_ilv
export DESIGN_NICKNAME = accentor_ilv
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export NUM_CORES ?= 8

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/accentor_ilv.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# later stages lose SDC_FILE, so hooks that source the constraints again read this one
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# the platform sets this list after this file is read, so it is overridden here
# DFFHQx4 has no scan twin, so plain flops stay DFFHQN for the scan swap
# the weak cells are barred by family, which leaves the delay cells HB1xp67 to HB4xp67 to hold
# repair; without them it strings plain buffers
WEAK_CELLS = A2O1A1 AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(WEAK_CELLS),$(family)*xp*_ASAP7*) \
	SDF* ICG* DFFHQx4_* DFFLQx4_*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 53
# routed cell and tap area over synthesised cell area with scan flops, measured on the routed block
export FLOORPLAN_CELL_GROWTH = 1.09
# the outline frozen at RTL freeze, which the block must fit
export FLOORPLAN_DIE_AREA_MAX = 35900
export FLOORPLAN_ASPECT_RATIO = 2
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
# the placer's own repair passes buffer nets at an overflow of 0.3 and 0.18, where cells still
# stand far from their places; placement repair and the repair behind the tree do that work on legal places
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# clock trees
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS = -max_skew 40 -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# final reports
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_checks.tcl
