include $(dir $(lastword $(MAKEFILE_LIST)))config_2.mk

# release 3.0: the release 2.1 function with its memory and register clocks gated, through the
# whole flow
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rel3/synth/accentor_ilv.v

# floorplan: release 2.0's outline, so that its pins, spare grid and abstract stay as they are
export FLOORPLAN_DIE_WIDTH = 133.758

# placement: each scan input gets a buffer of its own as the chains are stitched
export SCAN_IN_BUFFERS = 1

# clock stage: each gated macro pin gets a leaf buffer beside it, and its gate's clock input moves
# up the tree as far as the macro's lead needs
export MACRO_CLOCK_GATES = 1
export MACRO_GATE_BUFFER = BUFx4_ASAP7_75t_L
# a gated path has more stages, so its early and late arrivals lie about 44 ps apart at SS
# against the registers' 28, and its pins fit the skew target only with a routed lead of 32 to
# 58 ps; the route adds 8 to 25 ps to the lead that placement estimates give, so the pins are
# taken to a lead of 25 to 35 ps here
export MACRO_GATE_LEAD = 35

# release 2.0's mean register clock arrivals, late at SS, on its clock-stage database with a strong
# driving cell in place of the SDC's, in ps; each tree is trimmed to meet them within the
# tolerance, so that the views' port budgets stay as they are
export CLOCK_MEAN_ARRIVALS = cclk 228.6 lclk0 114.2 lclk1 111.0 lclk2 113.4 lclk3 114.6
export CLOCK_MEAN_TOLERANCE = 1.5
export CLOCK_MEAN_DRIVER = BUFx24_ASAP7_75t_SL

# final repair: cells on paths with setup slack beyond the margin are made smaller or slower
export ECO_RECOVER_POWER = 100
# and each gated macro pin's clock buffer is sized on the routed parasitics to keep the clock's
# skew, macro lead included, within the target; early arrivals there are taken as 0.95/1.05 of
# the late ones, which reads the earliest register up to 12 ps later than its own early arrival,
# so the bound stands 14 ps inside the 70 ps target
export ECO_GATED_SKEW = 56
