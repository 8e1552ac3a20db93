include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 2.0: the release 1.1 sources through the whole flow
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rel2/synth/accentor_ilv.v

# floorplan
export FLOORPLAN_SPARE_AREA = 40

# placement: chains, spare cells and the scan enable tree after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_additions.tcl
