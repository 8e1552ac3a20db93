include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 2.0: the release 1.1 sources through the whole flow
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rel2/synth/accentor_ilv.v

# floorplan: release 1.0's pins scaled to the outline
export FLOORPLAN_SPARE_AREA = 48
export PINS_REFERENCE = $(PROJECT_DIR)/build/flow/results/asap7/accentor_ilv/base/3_place.def

# placement: chains, spare cells and the scan enable tree after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_additions.tcl
# groups of spare cells on a grid, so that no register is much more than 20 um from one
export SPARE_CELL_PITCH = 33
# scan enable leaves of 48 sinks took 478 ps to the last pin at placement, against 487 ps at 40 and 499 ps at 64
export SCAN_ENABLE_LEAF_SINKS = 48

# clock stage: an input port's buffer becomes a slower delay cell where its hold slack at the fast corner
# is below 30 ps and its setup stays above 100 ps; at a margin of 15 ps the global route shortened
# enough port paths again that 264 feedthrough inputs still took hold buffers
export PORT_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_HOLD_MARGIN = 30
export PORT_HOLD_SETUP_FLOOR = 100

# the final repair takes the port budgets again on the routed parasitics, as sign-off does, and
# repairs setup to the configuration's goal of 50 ps with 5 ps in hand
export ECO_SOURCE_CONSTRAINTS = $(PROJECT_DIR)/constraints/func.sdc
export ECO_SETUP_MARGIN = 55
