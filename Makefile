DESIGN := accentor_ilv
BUILD := build
RTL_FILES := $(sort $(wildcard rtl/*.v))
CLOCK_PORTS := cclk lclk0 lclk1 lclk2 lclk3
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(BUILD)/flow/place/$(DESIGN).v

include tools/tools.mk

.PHONY: synth equivalence sdc-check
.DELETE_ON_ERROR:

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# equivalence of the last netlist of the placement flow with the RTL
equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE_CHECK)

# constraints of every mode against the synthesised netlist
sdc-check: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST)

# layout
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/$(DESIGN)/base
PLACE_DIR := $(FLOW_DIR)/place
PLACED_DEF := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN).v
RUN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) $(FLOW_TOOL_VARS)
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef fakeram7_64x256.lef)

.PHONY: flow place place-ci floorplan-check

flow: $(SYNTH_NETLIST)
	$(RUN_FLOW)

# through detailed placement, with the placed DEF, the timing report and a picture
place: $(SYNTH_NETLIST)
	$(RUN_FLOW) place
	mkdir -p $(PLACE_DIR)
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DEF)
	cp $(FLOW_REPORTS)/3_place_timing.rpt $(PLACE_DIR)/timing.rpt
	NETLIST_DB=$(abspath $(FLOW_RESULTS)/3_place.odb) NETLIST_FILE=$(abspath $(PLACED_NETLIST)) \
		$(ROUTER_RUN) flow/write_netlist.tcl
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PLACE_DIR)/$(DESIGN).png \
		PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/place_picture.tcl
	convert $(PLACE_DIR)/$(DESIGN).png -resize 300x -colors 32 $(PLACE_DIR)/$(DESIGN)_small.png

# placement as CI takes it: no unmatched constraint, unconstrained endpoint, stray macro or open supply
place-ci: place
	CHECK_DB=$(abspath $(FLOW_RESULTS)/3_place.odb) CHECK_SDC=$(SYNTH_SDC) CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
		$(ROUTER_RUN) flow/place_checks.tcl

floorplan-check:
	python3 scripts/check_floorplan.py $(PLACED_DEF) --config flow/config.mk --platform $(PLATFORM_DIR)
