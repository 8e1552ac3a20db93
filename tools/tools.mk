PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TOOL_THREADS ?= 8

# slow corner views, three thresholds, macros last
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# synthesis
SYNTHESIS_TOOL := gatesyn
define SYNTHESIZE
SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json \
	tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(SYNTH_SDC) $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^(Warning|Note: \[FLOW-04[0-2])' $(SYNTH_DIR)/synth.log || true
cat $(SYNTH_DIR)/vt_share.txt
endef

# place and route, under the flow's OpenROAD variables
ROUTER_EXE := $(shell command -v laypnr)
ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit
# the ECO's hold repair keeps nothing in hand at ends that already meet hold, and pads the ends that
# miss to ECO_HOLD_MARGIN where one is given
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER_EXE) \
	ECO_HOLD_OPTIONS=$(if $(ECO_HOLD_MARGIN),"-hold_missed_only -hold_margin $(ECO_HOLD_MARGIN)",-hold_missed_only)
# the lane identification ECO moves no placed cell in its repair, and sets the repair's price of area
LANE_ID_TOOL_VARS = LANE_ID_REPAIR_OPTIONS="-skip_cell_moves -skip_placing_again" \
	LANE_ID_REPAIR_HOOK=$(abspath tools/lane_id_repair.tcl)
# the release's ECO stage on the routed lane identification layout pads only ends below the ECO's hold margin
LANE_ID_ROUTED_REPAIR_VARS = ECO_HOLD_OPTIONS="-hold_missed_only -hold_margin $(LANE_ID_ROUTED_HOLD_MARGIN)"
# and on the routed release 3.1 layout to the hold margin of release 2.0 and 3.0's own ECO stage
FIXES_ROUTED_REPAIR_VARS = ECO_HOLD_OPTIONS="-hold_missed_only -hold_margin $(REL2_HOLD_MARGIN)"

# simulator: four states, or a verilated build
SIMULATE := poppy sim
SIMULATE_GATES = $(SIMULATE) -nospecify
VERILATE := poppy verilate

include tools/eqcheck.mk
VERILATE_BENCH = $(VERILATE) --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique --top-module accentor_ilv_tb -j $(TOOL_THREADS)

# simulator runs of a file list: list, top module, seed, plusargs
SIMULATE_LIST = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4)
SIMULATE_GATE_LIST = $(SIMULATE_GATES) -f $(1) --top $(2) --seed $(3) $(4)

# synthesis for the ECO: folder, sources, and the choices file of an earlier run, which
# builds every operator that did not change as that run did (empty for a run without one)
define SYNTHESIZE_LIKE
SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIKE=$(3) $(SYNTHESIS_TOOL) --run-record $(1)/run.json \
	tools/eco_synth.tcl $(1) $(DESIGN) $(SYNTH_SDC) $(2) \
	> $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
grep -E '^(Warning|Note: \[FLOW-04[0-2]|Note: \[FLOW-063)' $(1)/synth.log || true
cat $(1)/vt_share.txt
endef
