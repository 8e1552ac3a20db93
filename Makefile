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
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FLOW_CONFIG := flow/config.mk
# one thread count for every tool, so that a rebuild repeats the layout exactly
RUN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(TOOL_THREADS) $(FLOW_TOOL_VARS)
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef fakeram7_64x256.lef)
PICTURE = PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# each stage starts from the database of the one before and runs again when its own scripts change
PLACE_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_nets.tcl \
	flow/scan_swap.tcl flow/scan_stitch.tcl flow/place_report.tcl $(VARIANT_PLACE_SCRIPTS)
CLOCK_SCRIPTS := flow/clock_prepare.tcl flow/scan_order.tcl flow/clock_finish.tcl
FINAL_SCRIPTS := flow/final_checks.tcl

.PHONY: flow place place-ci floorplan-check clock route final eco

$(FLOW_RESULTS)/3_place.odb: $(SYNTH_NETLIST) $(PLACE_SCRIPTS)
	$(RUN_FLOW) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CLOCK_SCRIPTS)
	$(RUN_FLOW) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(RUN_FLOW) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(RUN_FLOW) do-finish do-gds

# through detailed placement, with the placed DEF, the timing report and a picture
place: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(PLACE_DIR)
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DEF)
	cp $(FLOW_REPORTS)/3_place_timing.rpt $(PLACE_DIR)/timing.rpt
	NETLIST_DB=$(abspath $(FLOW_RESULTS)/3_place.odb) NETLIST_FILE=$(abspath $(PLACED_NETLIST)) \
		$(ROUTER_RUN) flow/write_netlist.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PLACE_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	convert $(PLACE_DIR)/$(DESIGN).png -resize 300x -colors 32 $(PLACE_DIR)/$(DESIGN)_small.png

# placement as CI takes it: no unmatched constraint, unconstrained endpoint, stray macro or open supply
place-ci: place
	CHECK_DB=$(abspath $(FLOW_RESULTS)/3_place.odb) CHECK_SDC=$(SYNTH_SDC) CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
		$(ROUTER_RUN) flow/place_checks.tcl

floorplan-check:
	python3 scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG) --platform $(PLATFORM_DIR) $(FLOORPLAN_CHECKS)

clock: $(FLOW_RESULTS)/4_cts.odb

route: $(FLOW_RESULTS)/5_route.odb

# the routed, filled layout for sign-off, with its netlist, parasitics and a picture
flow final: $(FINAL_DEF)

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	for kind in odb def gds v spef sdc; do \
		cp $(FLOW_RESULTS)/6_final.$$kind $(FINAL_DIR)/$(DESIGN).$$kind; \
	done
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	convert $(FINAL_DIR)/$(DESIGN).png -resize 400x -colors 64 $(FINAL_DIR)/$(DESIGN)_small.png

# repair on the routed database, with new wiring only for the nets it touches
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/eco

eco: $(FINAL_DEF)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	for kind in odb sdc spef; do \
		cp $(FLOW_RESULTS)/6_final.$$kind $(ECO_RESULTS)/6_final.$$kind; \
	done
	$(RUN_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	$(RUN_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	for kind in odb def gds v spef; do \
		cp $(ECO_RESULTS)/6_final.$$kind $(FINAL_DIR)/$(DESIGN).$$kind; \
	done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FINAL_DIR)/$(DESIGN).sdc
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	convert $(FINAL_DIR)/$(DESIGN).png -resize 400x -colors 64 $(FINAL_DIR)/$(DESIGN)_small.png

# hand-off views from the final database
VIEWS_DIR := $(BUILD)/views
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
VIEW_RUN = VIEW_DB=$(abspath $(FINAL_DIR)/$(DESIGN).odb) VIEW_SPEF=$(abspath $(FINAL_DIR)/$(DESIGN).spef) $(ROUTER_RUN)
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef .lef _slow.lib _fast.lib \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc

views: $(VIEW_FILES)
view-gds: $(VIEWS_DIR)/$(DESIGN).gds
view-netlist: $(VIEWS_DIR)/$(DESIGN).v
view-spef: $(VIEWS_DIR)/$(DESIGN).spef
view-lef: $(VIEWS_DIR)/$(DESIGN).lef
view-lib: $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
view-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/$(DESIGN).%: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(DESIGN).$* $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DEF) flow/view_abstract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_FILE=$(abspath $@) $(VIEW_RUN) flow/view_abstract.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/lef.log; exit 1; }

# one corner a session, so that neither view takes the other's delays
# $(1): corner, $(2): its Liberty files
define VIEW_LIBERTY
$(VIEWS_DIR)/$(DESIGN)_$(1).lib: $(FINAL_DEF) flow/view_timing.tcl constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_LIBS="$(2) $(MACRO_LIBS)" VIEW_SDC=constraints/func.sdc VIEW_LIBRARY=$(DESIGN)_$(1) \
		VIEW_FILE=$$(abspath $$@) $$(VIEW_RUN) flow/view_timing.tcl > $(VIEWS_DIR)/$(1)_lib.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/$(1)_lib.log; exit 1; }
endef
$(eval $(call VIEW_LIBERTY,slow,$(SLOW_LIBS)))
$(eval $(call VIEW_LIBERTY,fast,$(FAST_LIBS)))

# VIEW_FIXES=1 writes the SDC views that read at both corners with one file and hold no clock gate's
# test enable; empty, they come out as releases 1.0 to 2.0 delivered them
VIEW_FIXES ?=

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DEF) flow/view_constraints.tcl constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" VIEW_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
		VIEW_SDC=constraints/$*.sdc VIEW_FILE=$(abspath $@) VIEW_FIXES=$(VIEW_FIXES) \
		$(VIEW_RUN) flow/view_constraints.tcl > $(VIEWS_DIR)/$*_sdc.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/$*_sdc.log; exit 1; }

# every SDC view read as a top reads it, at SS and at FF: the netlist and SPEF views, then read_sdc,
# the unconstrained endpoints against the reasons in the view, and the worst setup and hold slack
.PHONY: views-read views-read-fault

VIEW_READ_TIMEOUT := 1200
VIEW_READ_FAULT := tests/cases/views_read_gate_constant.sed
VIEW_READS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/read_$(mode)_slow.txt $(VIEWS_DIR)/read_$(mode)_fast.txt)

views-read: $(VIEW_READS)
	cat $^

# $(1): view, $(2): Liberty files, $(3): report
define VIEW_READ
READ_LIBS="$(2) $(MACRO_LIBS)" READ_NETLIST=$(VIEWS_DIR)/$(DESIGN).v READ_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	READ_SDC=$(1) READ_DESIGN=$(DESIGN) READ_REPORT=$(3) \
	timeout $(VIEW_READ_TIMEOUT) sta -no_init -exit scripts/read_views.tcl > $(3:.txt=.log) 2>&1
endef

define VIEW_READ_CORNER
$(VIEWS_DIR)/read_%_$(1).txt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
		scripts/read_views.tcl
	$$(call VIEW_READ,$$<,$(2),$$@) || { grep -v '^Warning' $$(@:.txt=.log) | tail -n 8; exit 1; }
endef
$(eval $(call VIEW_READ_CORNER,slow,$(SLOW_LIBS)))
$(eval $(call VIEW_READ_CORNER,fast,$(FAST_LIBS)))

# the shift view with scan_en held at its port again, which must fail
views-read-fault: $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef
	mkdir -p $(VIEWS_DIR)/fault
	sed -f $(VIEW_READ_FAULT) $< > $(VIEWS_DIR)/fault/$(DESIGN)_shift.sdc
	if $(call VIEW_READ,$(VIEWS_DIR)/fault/$(DESIGN)_shift.sdc,$(SLOW_LIBS),$(VIEWS_DIR)/fault/read_shift_slow.txt); then \
		echo "views-read-fault: the faulty view passed"; exit 1; fi
	grep 'leaves [1-9][0-9]* endpoints unconstrained without a reason' $(VIEWS_DIR)/fault/read_shift_slow.log
	@echo "views-read-fault: reading $(VIEW_READ_FAULT) failed, as it must"

# bench
BENCH_FILES := tb/lane_streams.sv tb/reference_model.sv tb/accentor_ilv_tb.sv
BENCH_TESTS := workload latency skew43 skew55 lane_reset core_reset lock lane_order settings change config window
KIT_SEQUENTIAL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-depths ci

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench

# the bench at every accumulation depth, outside sign-off
bench-depths:
	set -e; for rows in 1 2 3 4; do \
		dir=$(BUILD)/bench/rows$$rows; \
		mkdir -p $$dir; \
		$(VERILATE_BENCH) -DACCUMULATION_ROWS=$$rows --Mdir $$dir/obj \
			$(BENCH_FILES) $(RTL_FILES) models/*.v $(KIT_SEQUENTIAL_MODELS) > $$dir/build.log 2>&1; \
		for test in $(BENCH_TESTS); do \
			$$dir/obj/Vaccentor_ilv_tb +verilator+seed+1 +test=$$test +period_ns=0.8815 > $$dir/$$test.log 2>&1; \
			grep -q '^BENCH PASS' $$dir/$$test.log && ! grep -q '^BENCH FAIL' $$dir/$$test.log \
				|| { echo "rows $$rows test $$test failed"; exit 1; }; \
		done; \
		echo "rows $$rows: every run passed"; \
	done

ci:
	bash scripts/ci.sh


# own checks: four-state reset, scan shift through the stitched chains, layout targets
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(sort $(wildcard models/*.v))

RESET_SIM_DIR := $(BUILD)/reset_sim
RESET_FAULT := tests/cases/reset_cfg_out_valid_unreset.patch

SCAN_SIM_DIR := $(BUILD)/scan_sim
SCAN_FAULT := tests/cases/scan_cut_chain.sed
GATE_MODEL_DIR := $(BUILD)/gate_models
NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(FLOW_DIR)/logs/asap7/$(DESIGN)/base/3_3_place_gp.log

TARGETS_DIR := $(BUILD)/targets
TARGETS_DB ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_SPEF_slow ?=
TARGETS_SPEF_fast ?=
TARGET_LIMITS ?=
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

.PHONY: reset-sim reset-sim-fault scan-sim scan-sim-fault targets

# $(1): folder, $(2): RTL files
define RESET_FILES
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(2) $(MACRO_MODELS) $(KIT_SEQUENTIAL_MODELS) tests/reset_tb.sv > $(1)/files.f
endef

reset-sim:
	$(call RESET_FILES,$(RESET_SIM_DIR),$(RTL_FILES))
	$(call SIMULATE_LIST,$(RESET_SIM_DIR)/files.f,reset_tb,1) > $(RESET_SIM_DIR)/reset.log 2>&1 \
		|| { grep -v warning $(RESET_SIM_DIR)/reset.log | head -n 20; exit 1; }
	grep 'reset simulation passed' $(RESET_SIM_DIR)/reset.log

# the same run on a copy of the RTL with a deliberate fault, which must fail
reset-sim-fault:
	$(call RESET_FILES,$(RESET_SIM_DIR)/fault,$(addprefix $(RESET_SIM_DIR)/fault/,$(RTL_FILES)))
	cp -r rtl $(RESET_SIM_DIR)/fault/
	patch -s -p1 -d $(RESET_SIM_DIR)/fault < $(RESET_FAULT)
	if $(call SIMULATE_LIST,$(RESET_SIM_DIR)/fault/files.f,reset_tb,1) > $(RESET_SIM_DIR)/fault/reset.log 2>&1; then \
		echo "reset-sim-fault: the faulty RTL passed"; exit 1; fi
	grep -v warning $(RESET_SIM_DIR)/fault/reset.log | head -n 5
	@echo "reset-sim-fault: the reset simulation failed on $(RESET_FAULT), as it must"

# the kit has models of its RVT cells only, so LVT and SLVT get renamed copies
$(GATE_MODEL_DIR)/models.f: $(CELL_MODELS)
	rm -rf $(GATE_MODEL_DIR)
	mkdir -p $(GATE_MODEL_DIR)
	for flavour in R L SL; do \
		for model in $(CELL_MODELS); do \
			copy=$(GATE_MODEL_DIR)/$${flavour}_$$(basename $$model); \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
			echo $$copy >> $@; \
		done; \
	done

# $(1): netlist, $(2): folder
define SCAN_TRACE
mkdir -p $(2)
SCAN_LEFS="$(LAYOUT_LEFS)" SCAN_NETLIST=$(1) SCAN_DESIGN=$(DESIGN) SCAN_CHAINS=16 SCAN_REPORT=$(SCAN_REPORT) \
	SCAN_TABLE=$(2)/chains.txt $(ROUTER_RUN) scripts/scan_trace.tcl > $(2)/trace.log 2>&1 \
	|| { tail -n 20 $(2)/trace.log; exit 1; }
grep 'scan trace' $(2)/trace.log
{ cat $(GATE_MODEL_DIR)/models.f; printf '%s\n' $(MACRO_MODELS) $(1) tests/scan_tb.sv; } > $(2)/files.f
endef

scan-sim: $(GATE_MODEL_DIR)/models.f
	test -f $(NETLIST) || { echo "scan-sim: no netlist at $(NETLIST)"; exit 1; }
	rm -rf $(SCAN_SIM_DIR)
	$(call SCAN_TRACE,$(NETLIST),$(SCAN_SIM_DIR))
	$(call SIMULATE_GATE_LIST,$(SCAN_SIM_DIR)/files.f,scan_tb,1,+chains=$(SCAN_SIM_DIR)/chains.txt) \
		> $(SCAN_SIM_DIR)/shift.log 2>&1 || { grep -v warning $(SCAN_SIM_DIR)/shift.log | head -n 40; exit 1; }
	grep -E '^chain|passed' $(SCAN_SIM_DIR)/shift.log

# the same run on a copy of the netlist with one chain cut, which must fail
scan-sim-fault: $(GATE_MODEL_DIR)/models.f
	rm -rf $(SCAN_SIM_DIR)/fault
	mkdir -p $(SCAN_SIM_DIR)/fault
	sed -f $(SCAN_FAULT) $(NETLIST) > $(SCAN_SIM_DIR)/fault/$(DESIGN).v
	! cmp -s $(NETLIST) $(SCAN_SIM_DIR)/fault/$(DESIGN).v
	$(call SCAN_TRACE,$(SCAN_SIM_DIR)/fault/$(DESIGN).v,$(SCAN_SIM_DIR)/fault)
	if $(call SIMULATE_GATE_LIST,$(SCAN_SIM_DIR)/fault/files.f,scan_tb,1,+chains=$(SCAN_SIM_DIR)/fault/chains.txt) \
		> $(SCAN_SIM_DIR)/fault/shift.log 2>&1; then echo "scan-sim-fault: the cut chain passed"; exit 1; fi
	grep -v warning $(SCAN_SIM_DIR)/fault/shift.log | grep -v '^chain' | head -n 12
	@echo "scan-sim-fault: the scan shift simulation failed on $(SCAN_FAULT), as it must"

# $(1): corner, $(2): its Liberty files, $(3): 1 for the gated macro clock pins alone
define TARGET_FIGURES
TARGETS_DB=$(TARGETS_DB) TARGETS_LIBS="$(2) $(MACRO_LIBS)" TARGETS_SDC=$(SYNTH_SDC) TARGETS_CORNER=$(1) \
	TARGETS_GATED_ONLY=$(3) \
	TARGETS_SPEF=$(TARGETS_SPEF_$(1)) TARGETS_FIGURES=$(TARGETS_DIR)/$(1).figures \
	TARGETS_EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TARGETS_LAYER_RC=flow/layer_rc.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) scripts/targets_report.tcl > $(TARGETS_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(TARGETS_DIR)/$(1).log; exit 1; }
endef

# floorplan, clock tree, threshold and Gray pointer targets of the routed database
targets:
	test -f $(TARGETS_DB) || { echo "targets: no database at $(TARGETS_DB)"; exit 1; }
	rm -rf $(TARGETS_DIR)
	mkdir -p $(TARGETS_DIR)
	$(call TARGET_FIGURES,slow,$(SLOW_LIBS))
	$(call TARGET_FIGURES,fast,$(FAST_LIBS))
	$(if $(TARGETS_TYPICAL),$(call TARGET_FIGURES,typical,$(TYPICAL_LIBS),1))
	python3 scripts/targets_format.py --slow $(TARGETS_DIR)/slow.figures --fast $(TARGETS_DIR)/fast.figures \
		--report $(TARGETS_DIR)/targets.txt --table $(TARGETS_DIR)/gray_pointers.rst $(addprefix --limit ,$(TARGET_LIMITS)) \
		$(TARGET_REPORTS) $(TARGETS_OPTIONS)

# arrival of the scan enable at every scan flop and clock gate, released from its constant
# in each mode, at the slow corner
SCAN_ENABLE_DIR := $(BUILD)/scan_enable
SCAN_ENABLE_DB ?= $(FINAL_DIR)/$(DESIGN).odb
SCAN_ENABLE_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef

.PHONY: scan-enable

scan-enable:
	rm -rf $(SCAN_ENABLE_DIR)
	mkdir -p $(SCAN_ENABLE_DIR)
	for mode in func shift; do \
		SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_SDC=constraints/$$mode.sdc \
			SCAN_ENABLE_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SCAN_ENABLE_MODE=$$mode SCAN_ENABLE_PORT=$(SCAN_ENABLE) \
			SCAN_ENABLE_FILE=$(SCAN_ENABLE_DIR)/$$mode.txt $(ROUTER_RUN) scripts/scan_enable_report.tcl \
			> $(SCAN_ENABLE_DIR)/$$mode.log 2>&1 || { tail -n 20 $(SCAN_ENABLE_DIR)/$$mode.log; exit 1; }; \
		grep 'scan enable report' $(SCAN_ENABLE_DIR)/$$mode.log; \
	done
	{ cat $(SCAN_ENABLE_DIR)/func.txt; echo; cat $(SCAN_ENABLE_DIR)/shift.txt; } > $(SCAN_ENABLE_DIR)/report.txt

# the views and the Gray pointer table of the same database, in one folder for the top
HANDOFF_DIR := $(BUILD)/handoff
GRAY_TABLE := $(TARGETS_DIR)/gray_pointers.rst

.PHONY: handoff

$(GRAY_TABLE): $(FINAL_DEF)
	$(MAKE) targets TARGETS_DB=$(FINAL_DIR)/$(DESIGN).odb TARGETS_SPEF_slow=$(FINAL_DIR)/$(DESIGN).spef \
		TARGETS_SPEF_fast=$(FINAL_DIR)/$(DESIGN).spef

handoff: $(VIEW_FILES) $(GRAY_TABLE)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_FILES) $(GRAY_TABLE) $(HANDOFF_DIR)/
	$(if $(HANDOFF_SPARES),python3 scripts/spare_list.py $(FINAL_DEF) $(HANDOFF_DIR)/spare_cells.txt)
	{ echo "$(DESIGN) hand-off from $(realpath $(FINAL_DIR)/$(DESIGN).odb)"; \
	  echo "written by the scripts at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes')"; \
	  echo "slow corner SS 0.63 V 100 C, fast corner FF 0.77 V 0 C, one parasitics file for both"; \
	  echo; \
	  printf '%-24s %s\n' \
	    $(DESIGN).gds "layout" \
	    $(DESIGN).lef "abstract: pins on their edges, M1 to M9 blocked over the die" \
	    $(DESIGN).v "routed netlist" \
	    $(DESIGN).spef "extracted parasitics" \
	    $(DESIGN)_slow.lib "timing model at SS, functional mode, ports undriven" \
	    $(DESIGN)_fast.lib "timing model at FF, functional mode, ports undriven" \
	    $(DESIGN)_func.sdc "functional constraints, budgets from the clock edge at the port" \
	    $(DESIGN)_shift.sdc "scan shift constraints, budgets from the clock edge at the port" \
	    $(notdir $(GRAY_TABLE)) "spread and delay of the eight Gray pointer buses at SS and FF" \
	    $(if $(HANDOFF_SPARES),spare_cells.txt "every spare cell with its master and place"); \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(VIEW_FILES) $(GRAY_TABLE)) $(if $(HANDOFF_SPARES),spare_cells.txt); \
	} > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# inserted buffers of the routed database by cause
CENSUS_DIR ?= $(BUILD)/census
CENSUS_DB ?= $(FINAL_DIR)/$(DESIGN).odb
CENSUS_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
CENSUS_PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

.PHONY: buffer-census

buffer-census:
	mkdir -p $(CENSUS_DIR)
	CENSUS_DB=$(CENSUS_DB) CENSUS_PLACED_DEF=$(CENSUS_PLACED_DEF) CENSUS_SDC=$(SYNTH_SDC) CENSUS_SPEF=$(CENSUS_SPEF) \
		CENSUS_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" CENSUS_TABLE=$(CENSUS_DIR)/census.txt \
		CENSUS_REFERENCE=$(CENSUS_REFERENCE) CENSUS_BOUNDS="$(CENSUS_BOUNDS)" \
		$(ROUTER_RUN) scripts/buffer_census.tcl > $(CENSUS_DIR)/census.log 2>&1 \
		|| { tail -n 5 $(CENSUS_DIR)/census.log; exit 1; }
	cat $(CENSUS_DIR)/census.txt

# static drop at the slow corner under each condition that sets the flow's own figure: activity
# (default or the workload's), macro power (with the specification's figure or Liberty alone) and
# feed (every M9 strap along its length, or bumps on the M9 straps)
DROP_DIR ?= $(BUILD)/drop
DROP_DB ?= $(FINAL_DIR)/$(DESIGN).odb
DROP_SPEF ?= $(basename $(DROP_DB)).spef
DROP_SDC ?= $(basename $(DROP_DB)).sdc
DROP_ACTIVITY ?= $(BUILD)/signoff/$(DESIGN)/activity/activity.tcl
DROP_BUMP_PITCH ?= 40
DROP_BUMP_SIZE ?= 20
DROP_FAULT := tests/cases/drop_activity_renamed.sed
# $(1): folder, $(2): activity file
define DROP_RUNS
DROP_DB=$(DROP_DB) DROP_SPEF=$(DROP_SPEF) DROP_SDC=$(DROP_SDC) DROP_ACTIVITY=$(2) \
	DROP_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" DROP_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" DROP_LAYER_RC=flow/layer_rc.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) DROP_SUPPLIES="VDD 0.63 VSS 0.0" \
	DROP_MACRO_POWER="fakeram7_64x256 2.5e-3 fakeregfile_64x64 1.2e-3" DROP_BUMP_PITCH=$(DROP_BUMP_PITCH) \
	DROP_BUMP_SIZE=$(DROP_BUMP_SIZE) DROP_DIR=$(abspath $(1)) DROP_TABLE=$(1)/drop.txt \
	$(ROUTER_RUN) scripts/drop_runs.tcl > $(1)/drop.log 2>&1
endef

.PHONY: drop-runs drop-runs-fault

drop-runs:
	for input in $(DROP_DB) $(DROP_SPEF) $(DROP_SDC) $(DROP_ACTIVITY); do \
		test -f $$input || { echo "drop-runs: no file $$input"; exit 1; }; \
	done
	rm -rf $(DROP_DIR)/runs
	mkdir -p $(DROP_DIR)/runs
	$(call DROP_RUNS,$(DROP_DIR)/runs,$(DROP_ACTIVITY)) || { tail -n 20 $(DROP_DIR)/runs/drop.log; exit 1; }
	cat $(DROP_DIR)/runs/drop.txt

# the same runs with the module instances renamed in the activity file, which must fail
drop-runs-fault:
	rm -rf $(DROP_DIR)/fault
	mkdir -p $(DROP_DIR)/fault
	sed -f $(DROP_FAULT) $(DROP_ACTIVITY) > $(DROP_DIR)/fault/activity.tcl
	! cmp -s $(DROP_ACTIVITY) $(DROP_DIR)/fault/activity.tcl
	if $(call DROP_RUNS,$(DROP_DIR)/fault,$(DROP_DIR)/fault/activity.tcl); then \
		echo "drop-runs-fault: the renamed activity passed"; exit 1; fi
	grep -m 1 'Error' $(DROP_DIR)/fault/drop.log
	@echo "drop-runs-fault: the drop runs failed on $(DROP_FAULT), as it must"

# the whole sign-off: layout to GDS with the ECO stage, the views, the checksum of the 1.0 layout, the
# sign-off command, the own checks, then the scan-enable and buffer reports and the hand-off folder;
# beside it the full builds of releases 2.0 and 3.0 against their checksums, and release 3.1 as an ECO
# on the 3.0 database. The sign-offs of 2.0, 3.0 and 3.1 follow with their own checks, never more
# than two at once, so that the machine's memory holds them. The patched sources are written once,
# ahead of all. Each part runs to its end, and the target fails if any did. The ECO of release 1.1
# and the metal-only change of release 2.1 are not part of it.
.PHONY: signoff signoff-release signoff-lane-id own-checks

signoff: eco views eco-rtl rel3-rtl rel31-rtl
	mkdir -p $(REL2_BUILD) $(REL3_BUILD) $(REL31_BUILD)
	status=0; \
	$(MAKE) rebuild-check || status=1; \
	{ $(MAKE) rel2-layout && $(MAKE) rebuild-check-2; } > $(REL2_BUILD)/layout.log 2>&1 & rel2=$$!; \
	{ $(MAKE) rel3-layout && $(MAKE) rebuild-check-3 && $(MAKE) rel31-synth && $(MAKE) rel31-layout \
		&& $(MAKE) rebuild-check-3-1; } > $(REL31_BUILD)/layout.log 2>&1 & rel31=$$!; \
	$(MAKE) signoff-release || status=1; \
	wait $$rel2 && rel2=0 || { tail -n 30 $(REL2_BUILD)/layout.log; status=1; rel2=1; }; \
	wait $$rel31 && rel31=0 || { tail -n 30 $(REL31_BUILD)/layout.log; status=1; rel31=1; }; \
	{ [ $$rel31 -eq 0 ] && $(MAKE) signoff-3-1-only; } > $(REL31_BUILD)/signoff.log 2>&1 & last=$$!; \
	{ [ $$rel2 -eq 0 ] && $(MAKE) signoff-2-only; } > $(REL2_BUILD)/signoff.log 2>&1 || status=1; \
	cat $(REL2_BUILD)/signoff.log; \
	{ [ $$rel31 -eq 0 ] && $(MAKE) signoff-3-only; } > $(REL3_BUILD)/signoff.log 2>&1 || status=1; \
	cat $(REL3_BUILD)/signoff.log; \
	wait $$last || status=1; \
	cat $(REL31_BUILD)/signoff.log; \
	exit $$status

signoff-release:
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) own-checks
	$(MAKE) scan-enable buffer-census handoff


# release 1.0 still rebuilds byte for byte: its final layout against the checksum of run record r05_closure
RELEASE_1_0_DEF_SHA256 := 2097fcdb3cb022398f9ca7b3336e6ea6b50dbfd5bf17c1cca7c1b7d4a81b4c22
.PHONY: rebuild-check

rebuild-check:
	echo "$(RELEASE_1_0_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check

own-checks:
	$(MAKE) reset-sim
	$(MAKE) scan-sim NETLIST=$(FINAL_DIR)/$(DESIGN).v
	$(MAKE) targets TARGETS_DB=$(FINAL_DIR)/$(DESIGN).odb TARGETS_SPEF_slow=$(FINAL_DIR)/$(DESIGN).spef \
		TARGETS_SPEF_fast=$(FINAL_DIR)/$(DESIGN).spef

# release 1.1 as an ECO on the routed 1.0 database: the patches of eco/ on a copy of the sources,
# synthesis of that copy, and a layout stage that starts from the final 1.0 database
LANE_ID_DIR := $(BUILD)/eco
LANE_ID_SOURCE := $(LANE_ID_DIR)/src
# releases 1.1 and 2.0 take exactly these, whatever else stands in eco/
LANE_ID_PATCHES := eco/lane_id_bench.patch eco/lane_id_rtl.patch
LANE_ID_RTL_FILES := $(addprefix $(LANE_ID_SOURCE)/,$(RTL_FILES))
LANE_ID_APPLIED := $(LANE_ID_SOURCE)/patches.txt
LANE_ID_REFERENCE_DIR := $(LANE_ID_DIR)/synth_1_0
LANE_ID_CHOICES := $(LANE_ID_REFERENCE_DIR)/choices.txt
LANE_ID_SYNTH_DIR := $(LANE_ID_DIR)/synth
LANE_ID_NETLIST := $(LANE_ID_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-rtl eco-synth

eco-rtl: $(LANE_ID_APPLIED)

# a copy of the sources with a release's patches, in order: folder, patches
# patch fails on any hunk that needs fuzz, so a patch that no longer fits stops the build
define SOURCE_COPY
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb models tests $(1)/
for patch in $(2); do \
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	echo $$patch >> $(1)/patches.txt.partial; \
done
mv $(1)/patches.txt.partial $(1)/patches.txt
endef

$(LANE_ID_APPLIED): $(LANE_ID_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tests/reset_tb.sv tests/scan_tb.sv
	$(call SOURCE_COPY,$(LANE_ID_SOURCE),$(LANE_ID_PATCHES))

# the 1.0 sources again, for the choices of their synthesis; the netlist must be the release's
$(LANE_ID_CHOICES): $(SYNTH_NETLIST) tools/eco_synth.tcl
	rm -rf $(LANE_ID_REFERENCE_DIR)
	mkdir -p $(LANE_ID_REFERENCE_DIR)
	$(call SYNTHESIZE_LIKE,$(LANE_ID_REFERENCE_DIR),$(RTL_FILES),)
	cmp $(LANE_ID_REFERENCE_DIR)/$(DESIGN).v $(SYNTH_NETLIST) \
		|| { echo "eco-synth: the 1.0 sources no longer give the release netlist"; exit 1; }

eco-synth: $(LANE_ID_NETLIST)

$(LANE_ID_NETLIST): $(LANE_ID_APPLIED) $(LANE_ID_CHOICES) $(SYNTH_SDC)
	rm -rf $(LANE_ID_SYNTH_DIR)
	mkdir -p $(LANE_ID_SYNTH_DIR)
	$(call SYNTHESIZE_LIKE,$(LANE_ID_SYNTH_DIR),$(LANE_ID_RTL_FILES),$(LANE_ID_CHOICES))

# endpoints whose logic changed, and the cells and connections that bring the new logic into the layout
LANE_ID_EDITS := $(LANE_ID_DIR)/edits.txt

$(LANE_ID_EDITS): $(SYNTH_NETLIST) $(LANE_ID_NETLIST) $(FINAL_DEF) flow/eco_changes.py
	python3 flow/eco_changes.py --old $(SYNTH_NETLIST) --new $(LANE_ID_NETLIST) \
		--layout $(FINAL_DIR)/$(DESIGN).v --prefix lane_id_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) --edits $@.partial \
		> $(LANE_ID_DIR)/changes.log
	head -n 1 $(LANE_ID_DIR)/changes.log
	mv $@.partial $@

# the comparison on a case that random patterns cannot decide: a register input changed by a product
# of 30 inputs must count as changed, and the old net must not stand in for the new logic
ECO_CASE_DIR := $(BUILD)/eco_case
.PHONY: eco-changes-case

eco-changes-case:
	rm -rf $(ECO_CASE_DIR)
	python3 tests/cases/eco_reuse.py $(ECO_CASE_DIR)
	python3 flow/eco_changes.py --old $(ECO_CASE_DIR)/old.v --new $(ECO_CASE_DIR)/new.v \
		--layout $(ECO_CASE_DIR)/layout.v --prefix lane_id_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) --edits $(ECO_CASE_DIR)/edits.txt \
		> $(ECO_CASE_DIR)/changes.log
	cat $(ECO_CASE_DIR)/changes.log
	grep -qx 'rewire r0$$_DFF_P_ D net lane_id_d' $(ECO_CASE_DIR)/edits.txt \
		|| { echo "eco-changes-case: the changed register does not get the new logic"; exit 1; }
	grep -q '^cell lane_id_mix XOR2' $(ECO_CASE_DIR)/edits.txt \
		|| { echo "eco-changes-case: the new logic is not brought in"; exit 1; }
	@echo "eco-changes-case: the comparison found the change that random patterns miss"

# the edits on the final 1.0 database, under a flow variant of their own, to a routed and filled layout;
# the release's own ECO stage then repairs what the route left, on extracted parasitics
LANE_ID_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/lane_id
LANE_ID_LOG := $(FLOW_DIR)/logs/asap7/$(DESIGN)/lane_id/7_lane_id.log
LANE_ID_FINAL_DIR := $(LANE_ID_DIR)/final
LANE_ID_FINAL_DEF := $(LANE_ID_FINAL_DIR)/$(DESIGN).def
# setup slack kept in hand before the route, where the new nets carry no wire yet: at 30 ps the
# routed layout came out 16 ps short at the register read of the table, at 60 ps it kept 10 ps
LANE_ID_SETUP_MARGIN := 60
# hold slack kept in hand before the route; 5 ps there crowded the new logic's centre until the
# router left 268 violations
LANE_ID_HOLD_MARGIN := 0
# sign-off read hold 3 ps below the flow's own figure at a port end, so the repair after the route
# keeps this much in hand at the ends that it pads
LANE_ID_ROUTED_HOLD_MARGIN := 5
# lead of the table's gated flops on the middle of the release's window of register arrivals: the
# gates choose their nets by the release's arrivals, and once the new sinks joined, the nets of the
# core tree one level above its leaves came about 8 ps later at their drivers
LANE_ID_CLOCK_LEAD := 8
# share of each 10 um bin that old and new cells may fill when the new cells get their first places;
# at 0.65 the new logic's centre (75 to 80 um, 125 to 135 um) kept 150 to 270 router violations,
# at 0.5 the first detailed route ended clean
LANE_ID_DENSITY := 0.5

.PHONY: eco-layout

eco-layout: $(LANE_ID_FINAL_DEF)

$(LANE_ID_FINAL_DEF): $(FINAL_DEF) $(LANE_ID_EDITS) flow/lane_id_eco.tcl flow/scan_nets.tcl
	rm -rf $(LANE_ID_RESULTS) $(LANE_ID_FINAL_DIR)
	mkdir -p $(LANE_ID_RESULTS) $(LANE_ID_FINAL_DIR)
	for kind in odb sdc spef; do \
		cp $(FINAL_DIR)/$(DESIGN).$$kind $(LANE_ID_RESULTS)/6_final.$$kind; \
	done
	$(RUN_FLOW) $(LANE_ID_TOOL_VARS) FLOW_VARIANT=lane_id LANE_ID_EDITS=$(abspath $(LANE_ID_EDITS)) \
		LANE_ID_SETUP_MARGIN=$(LANE_ID_SETUP_MARGIN) LANE_ID_HOLD_MARGIN=$(LANE_ID_HOLD_MARGIN) \
		LANE_ID_CLOCK_LEAD=$(LANE_ID_CLOCK_LEAD) LANE_ID_DENSITY=$(LANE_ID_DENSITY) run RUN_SCRIPT=$(abspath flow/lane_id_eco.tcl) RUN_LOG_NAME_STEM=7_lane_id
	$(RUN_FLOW) FLOW_VARIANT=lane_id do-6_report
	$(RUN_FLOW) $(LANE_ID_ROUTED_REPAIR_VARS) FLOW_VARIANT=lane_id run RUN_SCRIPT=$(abspath flow/eco.tcl) \
		RUN_LOG_NAME_STEM=8_lane_id_repair
	$(RUN_FLOW) FLOW_VARIANT=lane_id do-6_report do-gds
	for kind in odb def gds v spef; do \
		cp $(LANE_ID_RESULTS)/6_final.$$kind $(LANE_ID_FINAL_DIR)/$(DESIGN).$$kind; \
	done
	cp $(LANE_ID_RESULTS)/6_1_fill.sdc $(LANE_ID_FINAL_DIR)/$(DESIGN).sdc
	PICTURE_DEF=$(LANE_ID_FINAL_DEF) PICTURE_FILE=$(LANE_ID_FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	PICTURE_DEF=$(LANE_ID_FINAL_DEF) PICTURE_CELLS=$(LANE_ID_RESULTS)/lane_id_added.txt \
		PICTURE_FILE=$(LANE_ID_FINAL_DIR)/$(DESIGN)_added.png $(PICTURE) flow/lane_id_picture.tcl
	convert \( $(LANE_ID_FINAL_DIR)/$(DESIGN).png -resize 250x \) \( $(LANE_ID_FINAL_DIR)/$(DESIGN)_added.png \
		-fill '#ff3030' -fuzz 10% -opaque '#808080' -resize 250x \) +append -colors 64 $(LANE_ID_FINAL_DIR)/$(DESIGN)_small.png

# the numbered part of the release 1.1 configuration's [frozen] except list: the release cells that
# the ECO layout removed or moved; written into the configuration, whose sign-off then compares it
.PHONY: frozen-except

frozen-except: $(LANE_ID_FINAL_DEF)
	python3 scripts/frozen_except.py $(FINAL_DEF) $(LANE_ID_FINAL_DEF) signoff/$(DESIGN)_lane_id.toml

# own checks on the ECO: reset simulation of the patched sources, scan shift through every chain of
# the routed netlist, the layout targets, and the hand-off views, each in a folder of its own
.PHONY: eco-checks eco-reset-sim eco-scan-sim eco-targets eco-handoff

LANE_ID_OWN_DIRS = TARGETS_DIR=$(LANE_ID_DIR)/targets VIEWS_DIR=$(LANE_ID_DIR)/views HANDOFF_DIR=$(LANE_ID_DIR)/handoff

eco-checks: eco-reset-sim eco-scan-sim eco-targets

eco-reset-sim: $(LANE_ID_APPLIED)
	$(MAKE) reset-sim RTL_FILES="$(LANE_ID_RTL_FILES)" RESET_SIM_DIR=$(LANE_ID_DIR)/reset_sim

# the chain lengths come from the ECO's own log, which reports every chain after the new flops joined
eco-scan-sim: $(LANE_ID_FINAL_DEF)
	$(MAKE) scan-sim NETLIST=$(LANE_ID_FINAL_DIR)/$(DESIGN).v SCAN_REPORT=$(LANE_ID_LOG) \
		SCAN_SIM_DIR=$(LANE_ID_DIR)/scan_sim

eco-targets: $(LANE_ID_FINAL_DEF)
	$(MAKE) targets $(LANE_ID_OWN_DIRS) TARGETS_DB=$(LANE_ID_FINAL_DIR)/$(DESIGN).odb \
		TARGETS_SPEF_slow=$(LANE_ID_FINAL_DIR)/$(DESIGN).spef TARGETS_SPEF_fast=$(LANE_ID_FINAL_DIR)/$(DESIGN).spef

# the ECO's final folder stands in for the release's, which the rule of the release must not rebuild;
# since that rule's file is then taken as old, the views are written afresh each time
eco-handoff: $(LANE_ID_FINAL_DEF)
	rm -rf $(LANE_ID_DIR)/views $(LANE_ID_DIR)/handoff
	$(MAKE) -o $(LANE_ID_FINAL_DEF) handoff $(LANE_ID_OWN_DIRS) FINAL_DIR=$(LANE_ID_FINAL_DIR)

# the sign-off of release 1.1 and its own checks, once its layout stands
signoff-lane-id: $(LANE_ID_FINAL_DEF)
	signoff run signoff/$(DESIGN)_lane_id.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_lane_id
	$(MAKE) eco-checks eco-handoff

# release 2.0: the release 1.1 sources, as make eco-rtl writes them, through the whole flow in a build
# folder and settings of their own; the rules above serve it with these values
REL2_BUILD := $(BUILD)/rel2
REL2_TARGET_LIMITS := skew_ps=70 insertion_ps=300 scan_enable_ps=1000 buffers=6364 spare_distance_um=25
REL2_TARGET_REPORTS := --scan-enable $(REL2_BUILD)/scan_enable/report.txt --census $(REL2_BUILD)/census/census.txt
# hold slack that the final repair keeps in hand at the ends that it pads
REL2_HOLD_MARGIN := 8
# the ports keep release 1.0's edges, order and places, and chains stay within 10% of their domain's mean
REL2_FLOORPLAN_CHECKS := --reference $(FLOW_RESULTS)/3_place.def --chain-spread 10
REL2_PLACE_SCRIPTS := flow/config_2.mk flow/place_additions.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl
REL2_MAKE = $(MAKE) BUILD=$(REL2_BUILD) FLOW_CONFIG=flow/config_2.mk RTL_FILES="$(LANE_ID_RTL_FILES)" \
	VARIANT_PLACE_SCRIPTS="$(REL2_PLACE_SCRIPTS)" \
	TARGET_LIMITS="$(REL2_TARGET_LIMITS)" TARGET_REPORTS="$(REL2_TARGET_REPORTS)" HANDOFF_SPARES=1 FLOORPLAN_CHECKS="$(REL2_FLOORPLAN_CHECKS)" ECO_HOLD_MARGIN=$(REL2_HOLD_MARGIN)

.PHONY: rel2-synth rel2-place rel2-final rel2-eco rel2-layout rel2-targets rel2-checks signoff-2 signoff-2-only

rel2-synth: $(LANE_ID_APPLIED)
	$(REL2_MAKE) synth

rel2-place: $(LANE_ID_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL2_MAKE) place floorplan-check

rel2-final: $(LANE_ID_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL2_MAKE) final

rel2-eco: $(LANE_ID_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL2_MAKE) eco

# the layout targets alone, from the final database
rel2-targets:
	$(REL2_MAKE) scan-enable buffer-census
	$(REL2_MAKE) targets TARGETS_DB=$(REL2_BUILD)/flow/final/$(DESIGN).odb \
		TARGETS_SPEF_slow=$(REL2_BUILD)/flow/final/$(DESIGN).spef TARGETS_SPEF_fast=$(REL2_BUILD)/flow/final/$(DESIGN).spef

rel2-checks:
	$(REL2_MAKE) scan-enable buffer-census
	$(REL2_MAKE) own-checks handoff

# the layout of release 2.0 with its views
rel2-layout: rel2-eco
	$(REL2_MAKE) views

signoff-2: rel2-layout
	$(MAKE) signoff-2-only

# the sign-off of release 2.0 and its own checks, once its layout stands
signoff-2-only:
	signoff run signoff/$(DESIGN)_2.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_2
	$(MAKE) rel2-checks

# release 2.0 rebuilds byte for byte: its final layout against the checksum of the build that
# took the record of run record r07_release_2
RELEASE_2_0_DEF_SHA256 := 12dd2f777fb9c241641bd6b2fff51be316b8fe212d373b2d6977405ae960d479
REL2_FINAL_DIR := $(REL2_BUILD)/flow/final
REL2_FINAL_DEF := $(REL2_FINAL_DIR)/$(DESIGN).def
.PHONY: rebuild-check-2

rebuild-check-2:
	echo "$(RELEASE_2_0_DEF_SHA256)  $(REL2_FINAL_DEF)" | sha256sum --check

# release 2.1: a REVISION register as a metal-only change of the routed release 2.0 database.
# Its sources are a copy of their own with the release 1.1 patches and its own two, and its
# layout takes only spare cells, new wires and cut wires
REL21_BUILD := $(BUILD)/rel21
REL21_SOURCE := $(REL21_BUILD)/src
REL21_PATCHES := $(LANE_ID_PATCHES) eco/revision_bench.patch eco/revision_rtl.patch
REL21_APPLIED := $(REL21_SOURCE)/patches.txt
REL21_RTL_FILES := $(addprefix $(REL21_SOURCE)/,$(RTL_FILES))
REL21_FLOW_DIR := $(REL21_BUILD)/flow
REL21_RESULTS := $(REL21_FLOW_DIR)/results/asap7/$(DESIGN)/revision
REL21_LOGS := $(REL21_FLOW_DIR)/logs/asap7/$(DESIGN)/revision
REL21_REPORTS := $(REL21_FLOW_DIR)/reports/asap7/$(DESIGN)/revision
REL21_FINAL_DIR := $(REL21_FLOW_DIR)/final
REL21_FINAL_DEF := $(REL21_FINAL_DIR)/$(DESIGN).def
REL21_SPARES := eco/revision_spares.txt
# the change keeps to these layers, so that M5 and up stay as they are
REL21_LAYERS := M2-M4
REL21_RUN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config_2.mk) \
	WORK_HOME=$(abspath $(REL21_FLOW_DIR)) NUM_CORES=$(TOOL_THREADS) $(FLOW_TOOL_VARS) FLOW_VARIANT=revision
REL21_MAKE = $(MAKE) BUILD=$(REL21_BUILD) FLOW_CONFIG=flow/config_2.mk RTL_FILES="$(REL21_RTL_FILES)" \
	TARGET_LIMITS="$(REL2_TARGET_LIMITS)" FINAL_DIR=$(REL21_FINAL_DIR) HANDOFF_SPARES=1 VIEW_FIXES=1 \
	TARGET_REPORTS="--scan-enable $(REL21_BUILD)/scan_enable/report.txt --census $(REL21_BUILD)/census/census.txt" \
	CENSUS_PLACED_DEF=$(REL2_BUILD)/flow/results/asap7/$(DESIGN)/base/3_place.def

.PHONY: rel21-rtl rel21-synth rel21-layout rel21-checks rel21-targets signoff-2-1 signoff-2-1-only

rel21-rtl: $(REL21_APPLIED)

$(REL21_APPLIED): $(REL21_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tests/reset_tb.sv tests/scan_tb.sv
	$(call SOURCE_COPY,$(REL21_SOURCE),$(REL21_PATCHES))

rel21-synth: $(REL21_APPLIED)
	$(REL21_MAKE) synth

# the change on the final 2.0 database, then extraction, reports and the GDS as for any final layout
rel21-layout: $(REL21_FINAL_DEF)

# the connections are made on the database; the changed nets are then routed in a session of their
# own in which every other net is a special net with fixed wires, and their routes replace theirs in
# the edited layout, so that no other wire moves
REL21_SCRIPTS := flow/revision_eco.tcl flow/revision_route.tcl flow/revision_splice.py flow/revision_load.tcl

$(REL21_FINAL_DEF): $(REL21_SPARES) $(REL21_SCRIPTS) scripts/metal_change.py
	test -f $(REL2_FINAL_DEF) || { echo "rel21-layout: no release 2.0 layout at $(REL2_FINAL_DEF)"; exit 1; }
	rm -rf $(REL21_RESULTS) $(REL21_LOGS) $(REL21_REPORTS) $(REL21_FINAL_DIR)
	mkdir -p $(REL21_RESULTS) $(REL21_FINAL_DIR)
	for kind in odb sdc spef; do \
		cp $(REL2_FINAL_DIR)/$(DESIGN).$$kind $(REL21_RESULTS)/6_final.$$kind; \
	done
	$(REL21_RUN_FLOW) REVISION_SPARES=$(abspath $(REL21_SPARES)) \
		run RUN_SCRIPT=$(abspath flow/revision_eco.tcl) RUN_LOG_NAME_STEM=7_revision
	$(REL21_RUN_FLOW) REVISION_LAYERS=$(REL21_LAYERS) \
		run RUN_SCRIPT=$(abspath flow/revision_route.tcl) RUN_LOG_NAME_STEM=7_revision_route
	python3 flow/revision_splice.py $(REL21_RESULTS)/6_1_edit.def $(REL21_RESULTS)/revision_route.def \
		$(REL21_RESULTS)/revision_nets.txt $(REL21_RESULTS)/6_1_fill.def
	$(REL21_RUN_FLOW) run RUN_SCRIPT=$(abspath flow/revision_load.tcl) RUN_LOG_NAME_STEM=7_revision_load
	cp $(REL21_RESULTS)/6_final.sdc $(REL21_RESULTS)/6_1_fill.sdc
	$(REL21_RUN_FLOW) do-6_report do-gds
	for kind in odb def gds v spef; do \
		cp $(REL21_RESULTS)/6_final.$$kind $(REL21_FINAL_DIR)/$(DESIGN).$$kind; \
	done
	cp $(REL21_RESULTS)/6_1_fill.sdc $(REL21_FINAL_DIR)/$(DESIGN).sdc
	python3 scripts/metal_change.py $(REL2_FINAL_DEF) $(REL21_FINAL_DEF) --changed $(REL21_RESULTS)/revision_nets.txt \
		--report $(REL21_FINAL_DIR)/change.txt
	python3 flow/eco_changes.py --old $(REL2_BUILD)/synth/$(DESIGN).v --new $(REL21_BUILD)/synth/$(DESIGN).v \
		--layout $(REL2_FINAL_DIR)/$(DESIGN).v --patched $(REL21_FINAL_DIR)/$(DESIGN).v --prefix revision_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) > $(REL21_FINAL_DIR)/comparison.txt \
		|| { tail -n 5 $(REL21_FINAL_DIR)/comparison.txt; exit 1; }
	tail -n 1 $(REL21_FINAL_DIR)/comparison.txt
	PICTURE_DEF=$(REL21_FINAL_DEF) PICTURE_FILE=$(REL21_FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	convert $(REL21_FINAL_DIR)/$(DESIGN).png -resize 400x -colors 64 $(REL21_FINAL_DIR)/$(DESIGN)_small.png
	PICTURE_DEF=$(REL21_FINAL_DEF) PICTURE_NETS=$(REL21_RESULTS)/revision_nets.txt \
		PICTURE_FILE=$(REL21_FINAL_DIR)/$(DESIGN)_change.png $(PICTURE) flow/revision_picture.tcl
	convert \( $(REL21_FINAL_DIR)/$(DESIGN).png -colorspace Gray -modulate 40 -colorspace sRGB \) \( $(REL21_FINAL_DIR)/$(DESIGN)_change.png \
		-fuzz 5% -transparent black -fill '#ff3030' -colorize 100 \) -composite -resize 400x -colors 64 \
		$(REL21_FINAL_DIR)/$(DESIGN)_change_small.png
	convert $(REL21_FINAL_DIR)/$(DESIGN)_change_area.png -resize 600x -colors 64 $(REL21_FINAL_DIR)/$(DESIGN)_change_area_small.png

# own checks on the release 2.1 database: the reset simulation of its sources, scan shift through the
# chains of release 2.0, the targets report rerun, and the hand-off with the spare list marked; the
# final folder stands in for the flow's, which the rules must not rebuild
REL21_OWN = $(REL21_MAKE) -o $(REL21_FINAL_DEF) SCAN_REPORT=$(REL2_BUILD)/flow/logs/asap7/$(DESIGN)/base/3_3_place_gp.log

rel21-checks: $(REL21_FINAL_DEF)
	rm -rf $(REL21_BUILD)/views $(REL21_BUILD)/handoff
	$(REL21_OWN) scan-enable buffer-census
	$(REL21_OWN) own-checks handoff
	$(REL21_OWN) -j 4 views-read
	$(REL21_OWN) drop-runs DROP_ACTIVITY=$(BUILD)/signoff/$(DESIGN)_2_1/activity/activity.tcl
	$(MAKE) revision-paths

# the sign-off of release 2.1 and its own checks, once its layout stands
signoff-2-1-only:
	signoff run signoff/$(DESIGN)_2_1.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_2_1
	$(MAKE) rel21-checks

signoff-2-1: rel21-rtl rel21-synth
	$(MAKE) rel21-layout
	$(MAKE) signoff-2-1-only

# the config run of the 2.1 bench on a copy of the 2.1 sources whose revision value joins the response
# after the hold, which must fail
REL21_FAULT_DIR := $(REL21_BUILD)/bench_fault
.PHONY: revision-bench-fault

revision-bench-fault: $(REL21_APPLIED)
	rm -rf $(REL21_FAULT_DIR)
	mkdir -p $(REL21_FAULT_DIR)
	cp -r $(REL21_SOURCE)/rtl $(REL21_SOURCE)/tb $(REL21_FAULT_DIR)/
	patch -s -p1 --fuzz=0 -d $(REL21_FAULT_DIR) < tests/cases/revision_late_join.patch
	$(VERILATE_BENCH) --Mdir $(REL21_FAULT_DIR)/obj $(addprefix $(REL21_FAULT_DIR)/,$(BENCH_FILES) $(RTL_FILES)) \
		models/*.v $(KIT_SEQUENTIAL_MODELS) > $(REL21_FAULT_DIR)/build.log 2>&1 || { tail -n 20 $(REL21_FAULT_DIR)/build.log; exit 1; }
	if $(REL21_FAULT_DIR)/obj/Vaccentor_ilv_tb +verilator+seed+1 +test=config +period_ns=0.8815 > $(REL21_FAULT_DIR)/config.log 2>&1 \
		&& grep -q '^BENCH PASS' $(REL21_FAULT_DIR)/config.log; then echo "revision-bench-fault: the faulty RTL passed"; exit 1; fi
	grep -m 3 -i 'error\|fail' $(REL21_FAULT_DIR)/config.log
	@echo "revision-bench-fault: the config run failed on tests/cases/revision_late_join.patch, as it must"

# the comparison of a change made by hand: spare gates wired to the new function must be proved, and
# the same gates with one input of the wrong polarity must fail, though random patterns agree
REVISION_CASE_DIR := $(BUILD)/revision_case
.PHONY: revision-changes-case

revision-changes-case:
	rm -rf $(REVISION_CASE_DIR)
	python3 tests/cases/eco_patch.py $(REVISION_CASE_DIR)
	python3 flow/eco_changes.py --old $(REVISION_CASE_DIR)/old.v --new $(REVISION_CASE_DIR)/new.v \
		--layout $(REVISION_CASE_DIR)/layout.v --patched $(REVISION_CASE_DIR)/good.v --prefix revision_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) > $(REVISION_CASE_DIR)/good.log 2>&1 \
		|| { cat $(REVISION_CASE_DIR)/good.log; echo "revision-changes-case: the right patch was not proved"; exit 1; }
	tail -n 1 $(REVISION_CASE_DIR)/good.log
	if python3 flow/eco_changes.py --old $(REVISION_CASE_DIR)/old.v --new $(REVISION_CASE_DIR)/new.v \
		--layout $(REVISION_CASE_DIR)/layout.v --patched $(REVISION_CASE_DIR)/wrong.v --prefix revision_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) > $(REVISION_CASE_DIR)/wrong.log 2>&1; \
		then cat $(REVISION_CASE_DIR)/wrong.log; echo "revision-changes-case: the wrong patch passed"; exit 1; fi
	grep 'NOT proved' $(REVISION_CASE_DIR)/wrong.log
	@echo "revision-changes-case: the comparison proved the right patch and refused the wrong one"

# worst setup and hold through every net of the change, in release 2.0 and in release 2.1, at SS and FF
REVISION_PATHS_DIR := $(REL21_BUILD)/paths
.PHONY: revision-paths

# $(1): release folder name, $(2): final folder, $(3): corner, $(4): its Liberty files
define REVISION_PATHS
PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DB=$(2)/$(DESIGN).odb PATHS_SPEF=$(2)/$(DESIGN).spef PATHS_SDC=$(SYNTH_SDC) PATHS_LIBS="$(4) $(MACRO_LIBS)" \
	PATHS_LAYER_RC=flow/layer_rc.tcl PATHS_NETS=$(REL21_RESULTS)/revision_nets.txt \
	PATHS_FILE=$(REVISION_PATHS_DIR)/$(1)_$(3).txt $(ROUTER_RUN) scripts/revision_paths.tcl \
	> $(REVISION_PATHS_DIR)/$(1)_$(3).log 2>&1 || { tail -n 10 $(REVISION_PATHS_DIR)/$(1)_$(3).log; exit 1; }
endef

revision-paths: $(REL21_FINAL_DEF)
	rm -rf $(REVISION_PATHS_DIR)
	mkdir -p $(REVISION_PATHS_DIR)
	$(call REVISION_PATHS,rel2,$(REL2_FINAL_DIR),slow,$(SLOW_LIBS))
	$(call REVISION_PATHS,rel2,$(REL2_FINAL_DIR),fast,$(FAST_LIBS))
	$(call REVISION_PATHS,rel21,$(REL21_FINAL_DIR),slow,$(SLOW_LIBS))
	$(call REVISION_PATHS,rel21,$(REL21_FINAL_DIR),fast,$(FAST_LIBS))
	{ printf '%-28s %9s %9s %9s %9s\n' net "2.0 setup" "2.1 setup" "2.0 hold" "2.1 hold"; \
	  printf '%-28s %9s %9s %9s %9s\n' "" "SS ps" "SS ps" "FF ps" "FF ps"; \
	  paste -d ' ' $(REVISION_PATHS_DIR)/rel2_slow.txt $(REVISION_PATHS_DIR)/rel21_slow.txt \
		$(REVISION_PATHS_DIR)/rel2_fast.txt $(REVISION_PATHS_DIR)/rel21_fast.txt \
		| awk '{printf "%-28s %9s %9s %9s %9s\n", $$1, $$2, $$5, $$9, $$12}'; \
	} > $(REVISION_PATHS_DIR)/paths.txt
	cat $(REVISION_PATHS_DIR)/paths.txt

# release 3.0: the release 2.1 function with its macro clocks gated, as a full build into release 2.0's
# outline, from a source copy of its own with 2.1's patches and then its own
REL3_BUILD := $(BUILD)/rel3
REL3_SOURCE := $(REL3_BUILD)/src
REL3_PATCHES := $(REL21_PATCHES) eco/power_bench.patch eco/power_rtl.patch
REL3_APPLIED := $(REL3_SOURCE)/patches.txt
REL3_RTL_FILES := $(addprefix $(REL3_SOURCE)/,$(RTL_FILES))
REL3_FINAL_DIR := $(REL3_BUILD)/flow/final
REL3_FINAL_DEF := $(REL3_FINAL_DIR)/$(DESIGN).def
REL3_PLACE_SCRIPTS := $(REL2_PLACE_SCRIPTS) flow/config_3.mk
REL3_MAKE = $(MAKE) BUILD=$(REL3_BUILD) FLOW_CONFIG=flow/config_3.mk RTL_FILES="$(REL3_RTL_FILES)" \
	VARIANT_PLACE_SCRIPTS="$(REL3_PLACE_SCRIPTS)" TARGET_LIMITS="$(REL2_TARGET_LIMITS)" \
	TARGET_REPORTS="--scan-enable $(REL3_BUILD)/scan_enable/report.txt --census $(REL3_BUILD)/census/census.txt" \
	HANDOFF_SPARES=1 VIEW_FIXES=1 FLOORPLAN_CHECKS="$(REL2_FLOORPLAN_CHECKS)" ECO_HOLD_MARGIN=$(REL2_HOLD_MARGIN)

.PHONY: rel3-rtl rel3-synth rel3-place rel3-clock rel3-route rel3-eco rel3-layout

rel3-rtl: $(REL3_APPLIED)

$(REL3_APPLIED): $(REL3_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tests/reset_tb.sv tests/scan_tb.sv
	$(call SOURCE_COPY,$(REL3_SOURCE),$(REL3_PATCHES))

rel3-synth: $(REL3_APPLIED)
	$(REL3_MAKE) synth

rel3-place: $(REL3_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL3_MAKE) place floorplan-check

rel3-clock rel3-route: rel3-%: $(REL3_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL3_MAKE) $*

rel3-eco: $(REL3_APPLIED) $(FLOW_RESULTS)/3_place.odb
	$(REL3_MAKE) eco

rel3-layout: rel3-eco
	$(REL3_MAKE) views

# the sign-off of release 3.0 and its own checks, once its layout stands
.PHONY: signoff-3 signoff-3-only

signoff-3-only:
	signoff run signoff/$(DESIGN)_3.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_3
	$(MAKE) rel3-checks
	$(MAKE) rel3-power

# release 3.0's power over the whole workload run, by a configuration of its own, and its breakdown
# in the steady window and over the whole run, as the budget gave release 2.1's
.PHONY: rel3-power

rel3-power:
	mkdir -p $(POWER_BUDGET_DIR)
	signoff run signoff/$(DESIGN)_3_whole_run.toml --only power -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_3_whole_run
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_3,$(REL3_FINAL_DEF),$(REL3_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/window_3.txt)
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_3_whole_run,$(REL3_FINAL_DEF),$(REL3_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/whole_3.txt)
	grep -A 12 '^Power by the command' $(POWER_BUDGET_DIR)/window_3.txt $(POWER_BUDGET_DIR)/whole_3.txt

signoff-3: rel3-layout
	$(MAKE) signoff-3-only

# the table_traffic run of the 3.0 bench on a copy of the 3.0 sources whose REVISION keeps the 2.1 value
# in identification mode 1, which must fail on that read
REL3_FAULT_DIR := $(REL3_BUILD)/bench_fault
.PHONY: power-bench-fault

power-bench-fault: $(REL3_APPLIED)
	rm -rf $(REL3_FAULT_DIR)
	mkdir -p $(REL3_FAULT_DIR)
	cp -r $(REL3_SOURCE)/rtl $(REL3_SOURCE)/tb $(REL3_SOURCE)/models $(REL3_FAULT_DIR)/
	patch -s -p1 --fuzz=0 -d $(REL3_FAULT_DIR) < tests/cases/power_revision_mode1.patch
	$(VERILATE_BENCH) --Mdir $(REL3_FAULT_DIR)/obj $(addprefix $(REL3_FAULT_DIR)/,$(BENCH_FILES) $(RTL_FILES)) \
		$(REL3_FAULT_DIR)/models/*.v $(KIT_SEQUENTIAL_MODELS) > $(REL3_FAULT_DIR)/build.log 2>&1 || { tail -n 20 $(REL3_FAULT_DIR)/build.log; exit 1; }
	if $(REL3_FAULT_DIR)/obj/Vaccentor_ilv_tb +verilator+seed+1 +test=table_traffic +period_ns=0.8815 > $(REL3_FAULT_DIR)/table_traffic.log 2>&1 \
		&& grep -q '^BENCH PASS' $(REL3_FAULT_DIR)/table_traffic.log; then echo "power-bench-fault: the faulty RTL passed"; exit 1; fi
	grep -m 3 'register 0e reads 00000201, expected 00000300' $(REL3_FAULT_DIR)/table_traffic.log
	@echo "power-bench-fault: the table_traffic run failed on tests/cases/power_revision_mode1.patch, as it must"

# gated macro clock pins at TT, and mean arrivals and census against a reference release
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
TARGETS_TYPICAL ?=
TARGETS_SPEF_typical ?= $(TARGETS_SPEF_slow)
TARGETS_REFERENCE ?=
TARGETS_OPTIONS = $(if $(TARGETS_TYPICAL),--typical $(TARGETS_DIR)/typical.figures) \
	$(if $(TARGETS_REFERENCE),--reference-slow $(TARGETS_REFERENCE)/slow.figures \
		--reference-fast $(TARGETS_REFERENCE)/fast.figures --pending signoff/pending)
CENSUS_REFERENCE ?=
# census classes that may not exceed the reference's count
CENSUS_BOUNDS ?=

# own checks of release 3.0, against release 2.0
REL3_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_3
# release 2.0's figures and census are taken afresh from its final layout into a folder of release
# 3.0's, so that its checks need not wait for release 2.0's own
REL3_REFERENCE_DIR := $(REL3_BUILD)/reference_2_0
REL3_OWN = $(REL3_MAKE) -o $(REL3_FINAL_DEF) TARGETS_TYPICAL=1 TARGETS_REFERENCE=$(REL3_REFERENCE_DIR)/targets \
	CENSUS_REFERENCE=$(REL3_REFERENCE_DIR)/census/census.txt CENSUS_BOUNDS=hold_macro

.PHONY: rel3-reference rel3-targets rel3-checks targets-reference-fault census-reference-fault

rel3-reference:
	test -f $(REL2_FINAL_DEF) || { echo "rel3-reference: no release 2.0 layout at $(REL2_FINAL_DEF)"; exit 1; }
	$(REL2_MAKE) -o $(REL2_FINAL_DEF) buffer-census CENSUS_DIR=$(REL3_REFERENCE_DIR)/census \
		CENSUS_DB=$(REL2_FINAL_DIR)/$(DESIGN).odb CENSUS_SPEF=$(REL2_FINAL_DIR)/$(DESIGN).spef
	$(REL2_MAKE) -o $(REL2_FINAL_DEF) targets TARGETS_DIR=$(REL3_REFERENCE_DIR)/targets TARGET_REPORTS= \
		TARGETS_DB=$(REL2_FINAL_DIR)/$(DESIGN).odb TARGETS_SPEF_slow=$(REL2_FINAL_DIR)/$(DESIGN).spef \
		TARGETS_SPEF_fast=$(REL2_FINAL_DIR)/$(DESIGN).spef

rel3-targets: rel3-reference
	$(REL3_OWN) scan-enable buffer-census
	$(REL3_OWN) targets TARGETS_DB=$(REL3_FINAL_DIR)/$(DESIGN).odb \
		TARGETS_SPEF_slow=$(REL3_FINAL_DIR)/$(DESIGN).spef TARGETS_SPEF_fast=$(REL3_FINAL_DIR)/$(DESIGN).spef

# the final folder is taken as it stands, so that no check starts the layout again, and the views
# are written afresh each time
rel3-checks: rel3-reference
	test -f $(REL3_FINAL_DEF) || { echo "rel3-checks: no release 3.0 layout at $(REL3_FINAL_DEF)"; exit 1; }
	rm -rf $(REL3_BUILD)/views $(REL3_BUILD)/handoff
	$(REL3_OWN) scan-enable buffer-census
	$(REL3_OWN) own-checks handoff
	$(REL3_OWN) -j 4 views-read
	$(REL3_OWN) drop-runs DROP_ACTIVITY=$(REL3_SIGNOFF_DIR)/activity/activity.tcl

# the report's own figures as the reference, with one clock's mean arrival moved by 6 ps, which must fail
TARGETS_REFERENCE_FAULT := tests/cases/targets_mean_moved.awk

targets-reference-fault:
	test -f $(TARGETS_DIR)/slow.figures || { echo "targets-reference-fault: no figures in $(TARGETS_DIR)"; exit 1; }
	rm -rf $(TARGETS_DIR)/fault
	mkdir -p $(TARGETS_DIR)/fault
	awk -f $(TARGETS_REFERENCE_FAULT) $(TARGETS_DIR)/slow.figures > $(TARGETS_DIR)/fault/slow.figures
	cp $(TARGETS_DIR)/fast.figures $(TARGETS_DIR)/fault/fast.figures
	! cmp -s $(TARGETS_DIR)/slow.figures $(TARGETS_DIR)/fault/slow.figures
	if python3 scripts/targets_format.py --slow $(TARGETS_DIR)/slow.figures --fast $(TARGETS_DIR)/fast.figures \
		--report $(TARGETS_DIR)/fault/targets.txt --table $(TARGETS_DIR)/fault/gray_pointers.rst \
		$(addprefix --limit ,$(TARGET_LIMITS)) $(TARGET_REPORTS) $(if $(TARGETS_TYPICAL),--typical $(TARGETS_DIR)/typical.figures) \
		--reference-slow $(TARGETS_DIR)/fault/slow.figures --reference-fast $(TARGETS_DIR)/fault/fast.figures \
		> $(TARGETS_DIR)/fault/format.log 2>&1; then echo "targets-reference-fault: the moved reference passed"; exit 1; fi
	grep -E 'moved [-+][0-9.]+ ps' $(TARGETS_DIR)/fault/targets.txt
	tail -n 1 $(TARGETS_DIR)/fault/targets.txt
	@echo "targets-reference-fault: the targets report failed on $(TARGETS_REFERENCE_FAULT), as it must"

# the census against its own table with one macro-input hold cell fewer, which must fail
CENSUS_REFERENCE_FAULT := tests/cases/census_fewer_macro_hold.awk

census-reference-fault:
	test -f $(CENSUS_DIR)/census.txt || { echo "census-reference-fault: no census in $(CENSUS_DIR)"; exit 1; }
	rm -rf $(CENSUS_DIR)/fault
	mkdir -p $(CENSUS_DIR)/fault
	awk -f $(CENSUS_REFERENCE_FAULT) $(CENSUS_DIR)/census.txt > $(CENSUS_DIR)/fault/reference.txt
	! cmp -s $(CENSUS_DIR)/census.txt $(CENSUS_DIR)/fault/reference.txt
	if $(MAKE) buffer-census CENSUS_DIR=$(CENSUS_DIR)/fault CENSUS_REFERENCE=$(CENSUS_DIR)/fault/reference.txt \
		CENSUS_BOUNDS=hold_macro > $(CENSUS_DIR)/fault/make.log 2>&1; then \
		echo "census-reference-fault: the smaller reference passed"; exit 1; fi
	grep -h 'FLW-0967' $(CENSUS_DIR)/fault/census.log
	grep -h 'hold, macro inputs' $(CENSUS_DIR)/fault/census.txt
	@echo "census-reference-fault: the census failed on $(CENSUS_REFERENCE_FAULT), as it must"

# release 2.1's power in the workload's steady window, by a measurement configuration of its own, and
# the budget of release 3.0 from it and from the whole-run sign-off of release 2.1
POWER_BUDGET_DIR := $(BUILD)/budget
POWER_BUDGET_FAULT := tests/cases/budget_macro_pins_renamed.sed
# $(1): sign-off folder, $(2): routed DEF, $(3): census table, $(4): budget file
POWER_BUDGET = python3 scripts/power_budget.py $(1) --def $(2) --census $(3) --limits signoff/$(DESIGN).limits.toml --out $(4)

.PHONY: power-budget power-budget-fault

power-budget:
	mkdir -p $(POWER_BUDGET_DIR)
	signoff run signoff/$(DESIGN)_2_1_window.toml --only power -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_2_1_window
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_2_1_window,$(REL21_FINAL_DEF),$(REL21_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/window_2_1.txt)
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_2_1,$(REL21_FINAL_DEF),$(REL21_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/whole_2_1.txt)
	sed -n '/^Levers/,$$p' $(POWER_BUDGET_DIR)/window_2_1.txt

# the budget on a copy of the window's sign-off folder whose activity names the macro enables
# otherwise, which must fail
power-budget-fault:
	rm -rf $(POWER_BUDGET_DIR)/fault
	mkdir -p $(POWER_BUDGET_DIR)/fault/activity
	cp -r $(BUILD)/signoff/$(DESIGN)_2_1_window/report.json $(BUILD)/signoff/$(DESIGN)_2_1_window/power $(POWER_BUDGET_DIR)/fault/
	sed -f $(POWER_BUDGET_FAULT) $(BUILD)/signoff/$(DESIGN)_2_1_window/activity/activity.tcl > $(POWER_BUDGET_DIR)/fault/activity/activity.tcl
	if $(call POWER_BUDGET,$(POWER_BUDGET_DIR)/fault,$(REL21_FINAL_DEF),$(REL21_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/fault/budget.txt) \
		2> $(POWER_BUDGET_DIR)/fault/budget.log; then echo "power-budget-fault: the renamed activity passed"; exit 1; fi
	cat $(POWER_BUDGET_DIR)/fault/budget.log
	@echo "power-budget-fault: the budget failed on $(POWER_BUDGET_FAULT), as it must"

# one gated macro clock over the release 3.0 layout: the tap's buffer, the gate and the leaf buffer
REL3_PICTURE_MACRO := u_interleaver1.u_bank_near.u_macro
.PHONY: rel3-picture

rel3-picture:
	PICTURE_DB=$(REL3_FINAL_DIR)/$(DESIGN).odb PICTURE_MACRO=$(REL3_PICTURE_MACRO) PICTURE_PIN=clk \
		PICTURE_NETS=$(REL3_FINAL_DIR)/gated_nets.txt $(ROUTER_RUN) flow/gate_picture_nets.tcl
	PICTURE_DEF=$(REL3_FINAL_DEF) PICTURE_FILE=$(REL3_FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	convert $(REL3_FINAL_DIR)/$(DESIGN).png -resize 400x -colors 64 $(REL3_FINAL_DIR)/$(DESIGN)_small.png
	PICTURE_DEF=$(REL3_FINAL_DEF) PICTURE_NETS=$(REL3_FINAL_DIR)/gated_nets.txt \
		PICTURE_FILE=$(REL3_FINAL_DIR)/$(DESIGN)_gated.png $(PICTURE) flow/revision_picture.tcl
	convert $(REL3_FINAL_DIR)/$(DESIGN)_gated_area.png -resize 600x -colors 64 $(REL3_FINAL_DIR)/$(DESIGN)_gated_area_small.png

# release 3.0's final layout against the checksum of the build that took its record (run record r09_power)
RELEASE_3_0_DEF_SHA256 := a29463969b689c1f75723f3e37e479ec73e64f37afbea5861672c3f274dc3ad1
.PHONY: rebuild-check-3

rebuild-check-3:
	echo "$(RELEASE_3_0_DEF_SHA256)  $(REL3_FINAL_DEF)" | sha256sum --check

# release 3.1: release 3.0 with three faults of its RTL mended, as a functional ECO on the routed
# release 3.0 database: its own source copy with 3.0's patches and then its own, synthesis steered by
# the choices of 3.0's, the comparison of the two netlists, and the ECO stage of release 1.1 with its
# repair on the 3.0 database
REL31_BUILD := $(BUILD)/rel31
REL31_SOURCE := $(REL31_BUILD)/src
REL31_PATCHES := $(REL3_PATCHES) eco/fixes_bench.patch eco/fixes_rtl.patch
REL31_APPLIED := $(REL31_SOURCE)/patches.txt
REL31_RTL_FILES := $(addprefix $(REL31_SOURCE)/,$(RTL_FILES))
REL31_CHOICES_DIR := $(REL31_BUILD)/synth_3_0
REL31_CHOICES := $(REL31_CHOICES_DIR)/choices.txt
REL31_SYNTH_DIR := $(REL31_BUILD)/synth
REL31_NETLIST := $(REL31_SYNTH_DIR)/$(DESIGN).v
REL31_EDITS := $(REL31_BUILD)/edits.txt
REL31_FLOW_DIR := $(REL31_BUILD)/flow
REL31_RESULTS := $(REL31_FLOW_DIR)/results/asap7/$(DESIGN)/fixes
REL31_FINAL_DIR := $(REL31_FLOW_DIR)/final
REL31_FINAL_DEF := $(REL31_FINAL_DIR)/$(DESIGN).def
REL31_RUN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config_3_1.mk) \
	WORK_HOME=$(abspath $(REL31_FLOW_DIR)) NUM_CORES=$(TOOL_THREADS) $(FLOW_TOOL_VARS) FLOW_VARIANT=fixes
REL31_MAKE = $(MAKE) BUILD=$(REL31_BUILD) FLOW_CONFIG=flow/config_3.mk RTL_FILES="$(REL31_RTL_FILES)" \
	FINAL_DIR=$(REL31_FINAL_DIR) TARGET_LIMITS="$(REL2_TARGET_LIMITS)" \
	TARGET_REPORTS="--scan-enable $(REL31_BUILD)/scan_enable/report.txt --census $(REL31_BUILD)/census/census.txt" \
	HANDOFF_SPARES=1 VIEW_FIXES=1 SCAN_REPORT=$(REL31_FLOW_DIR)/logs/asap7/$(DESIGN)/fixes/7_fixes.log \
	CENSUS_PLACED_DEF=$(REL3_BUILD)/flow/results/asap7/$(DESIGN)/base/3_place.def

.PHONY: rel31-rtl rel31-synth rel31-layout

rel31-rtl: $(REL31_APPLIED)

$(REL31_APPLIED): $(REL31_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tests/reset_tb.sv tests/scan_tb.sv
	$(call SOURCE_COPY,$(REL31_SOURCE),$(REL31_PATCHES))

# the 3.0 sources again, for the choices of their synthesis; the netlist must be release 3.0's
$(REL31_CHOICES): $(REL3_APPLIED) tools/eco_synth.tcl
	test -f $(REL3_BUILD)/synth/$(DESIGN).v || { echo "rel31-synth: no release 3.0 netlist"; exit 1; }
	rm -rf $(REL31_CHOICES_DIR)
	mkdir -p $(REL31_CHOICES_DIR)
	$(call SYNTHESIZE_LIKE,$(REL31_CHOICES_DIR),$(addprefix $(REL3_SOURCE)/,$(RTL_FILES)),)
	cmp $(REL31_CHOICES_DIR)/$(DESIGN).v $(REL3_BUILD)/synth/$(DESIGN).v \
		|| { echo "rel31-synth: the 3.0 sources no longer give the release 3.0 netlist"; exit 1; }

rel31-synth: $(REL31_NETLIST)

$(REL31_NETLIST): $(REL31_APPLIED) $(REL31_CHOICES) $(SYNTH_SDC)
	rm -rf $(REL31_SYNTH_DIR)
	mkdir -p $(REL31_SYNTH_DIR)
	$(call SYNTHESIZE_LIKE,$(REL31_SYNTH_DIR),$(REL31_RTL_FILES),$(REL31_CHOICES))

# endpoints whose logic changed, and the cells and connections that bring the new logic into the
# release 3.0 layout
$(REL31_EDITS): $(REL31_NETLIST) $(REL3_FINAL_DEF) flow/eco_changes.py
	python3 flow/eco_changes.py --old $(REL3_BUILD)/synth/$(DESIGN).v --new $(REL31_NETLIST) \
		--layout $(REL3_FINAL_DIR)/$(DESIGN).v --prefix fixes_ \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) --edits $@.partial \
		> $(REL31_BUILD)/changes.log
	head -n 1 $(REL31_BUILD)/changes.log
	mv $@.partial $@

# the edits on the final 3.0 database with the margins of release 1.1's ECO, to a routed and filled
# layout, and the release's own ECO stage on extracted parasitics after it. Setup is repaired to
# 40 ps before the route, below the 48 ps of release 3.0's own worst path there and the 44 ps that
# three calls of the repair give the new distance count: at 60 and 45 ps a fourth call buffered
# 581 and 406 nets of release 3.0 that the change does not touch
FIXES_SETUP_MARGIN := 40

rel31-layout: $(REL31_FINAL_DEF)

$(REL31_FINAL_DEF): $(REL31_EDITS) flow/lane_id_eco.tcl flow/scan_nets.tcl flow/eco.tcl flow/config_3_1.mk
	rm -rf $(REL31_FLOW_DIR)
	mkdir -p $(REL31_RESULTS) $(REL31_FINAL_DIR)
	for kind in odb sdc spef; do \
		cp $(REL3_FINAL_DIR)/$(DESIGN).$$kind $(REL31_RESULTS)/6_final.$$kind; \
	done
	$(REL31_RUN_FLOW) $(LANE_ID_TOOL_VARS) LANE_ID_EDITS=$(abspath $(REL31_EDITS)) \
		LANE_ID_SETUP_MARGIN=$(FIXES_SETUP_MARGIN) LANE_ID_HOLD_MARGIN=$(LANE_ID_HOLD_MARGIN) \
		LANE_ID_CLOCK_LEAD=$(LANE_ID_CLOCK_LEAD) LANE_ID_DENSITY=$(LANE_ID_DENSITY) run RUN_SCRIPT=$(abspath flow/lane_id_eco.tcl) RUN_LOG_NAME_STEM=7_fixes
	$(REL31_RUN_FLOW) do-6_report
	$(REL31_RUN_FLOW) $(FIXES_ROUTED_REPAIR_VARS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=8_fixes_repair
	$(REL31_RUN_FLOW) do-6_report do-gds
	for kind in odb def gds v spef; do \
		cp $(REL31_RESULTS)/6_final.$$kind $(REL31_FINAL_DIR)/$(DESIGN).$$kind; \
	done
	cp $(REL31_RESULTS)/6_1_fill.sdc $(REL31_FINAL_DIR)/$(DESIGN).sdc
	PICTURE_DEF=$(REL31_FINAL_DEF) PICTURE_FILE=$(REL31_FINAL_DIR)/$(DESIGN).png $(PICTURE) flow/place_picture.tcl
	PICTURE_DEF=$(REL31_FINAL_DEF) PICTURE_CELLS=$(REL31_RESULTS)/lane_id_added.txt \
		PICTURE_FILE=$(REL31_FINAL_DIR)/$(DESIGN)_added.png $(PICTURE) flow/lane_id_picture.tcl
	convert \( $(REL31_FINAL_DIR)/$(DESIGN).png -resize 250x \) \( $(REL31_FINAL_DIR)/$(DESIGN)_added.png \
		-fill '#ff3030' -fuzz 10% -opaque '#808080' -resize 250x \) +append -colors 64 $(REL31_FINAL_DIR)/$(DESIGN)_small.png

# release 3.1's final layout against the checksum of the build that took its record (run record
# r10_fixes)
RELEASE_3_1_DEF_SHA256 := 8e809a2c966220a6f9a15714cc005746a52da0260c357bbc8699a03a722fb16c
.PHONY: rebuild-check-3-1

rebuild-check-3-1:
	echo "$(RELEASE_3_1_DEF_SHA256)  $(REL31_FINAL_DEF)" | sha256sum --check

# the frozen table's list of release 3.0 cells that the ECO removed or moved
.PHONY: rel31-frozen-except

rel31-frozen-except: $(REL31_FINAL_DEF)
	python3 scripts/frozen_except.py $(REL3_FINAL_DEF) $(REL31_FINAL_DEF) signoff/$(DESIGN)_3_1_whole_run.toml

# the sign-off of release 3.1, its whole-run power and its own checks, once its layout stands
.PHONY: signoff-3-1 signoff-3-1-only rel31-power

signoff-3-1-only:
	signoff run signoff/$(DESIGN)_3_1.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_3_1
	$(MAKE) rel31-checks
	$(MAKE) rel31-power

rel31-power:
	mkdir -p $(POWER_BUDGET_DIR)
	signoff run signoff/$(DESIGN)_3_1_whole_run.toml --only power -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(DESIGN)_3_1_whole_run
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_3_1,$(REL31_FINAL_DEF),$(REL31_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/window_3_1.txt)
	$(call POWER_BUDGET,$(BUILD)/signoff/$(DESIGN)_3_1_whole_run,$(REL31_FINAL_DEF),$(REL31_BUILD)/census/census.txt,$(POWER_BUDGET_DIR)/whole_3_1.txt)
	grep -A 12 '^Power by the command' $(POWER_BUDGET_DIR)/window_3_1.txt $(POWER_BUDGET_DIR)/whole_3_1.txt

signoff-3-1: rel31-rtl rel31-synth
	$(MAKE) rel31-layout
	$(MAKE) signoff-3-1-only

# own checks of release 3.1, against release 2.0 as for release 3.0
REL31_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_3_1
REL31_REFERENCE_DIR := $(REL31_BUILD)/reference_2_0
REL31_OWN = $(REL31_MAKE) -o $(REL31_FINAL_DEF) TARGETS_TYPICAL=1 TARGETS_REFERENCE=$(REL31_REFERENCE_DIR)/targets \
	CENSUS_REFERENCE=$(REL31_REFERENCE_DIR)/census/census.txt CENSUS_BOUNDS=hold_macro

.PHONY: rel31-reference rel31-targets rel31-checks

rel31-reference:
	$(MAKE) rel3-reference REL3_REFERENCE_DIR=$(REL31_REFERENCE_DIR)

rel31-targets: rel31-reference
	$(REL31_OWN) scan-enable buffer-census
	$(REL31_OWN) targets TARGETS_DB=$(REL31_FINAL_DIR)/$(DESIGN).odb \
		TARGETS_SPEF_slow=$(REL31_FINAL_DIR)/$(DESIGN).spef TARGETS_SPEF_fast=$(REL31_FINAL_DIR)/$(DESIGN).spef

rel31-checks: rel31-reference
	test -f $(REL31_FINAL_DEF) || { echo "rel31-checks: no release 3.1 layout at $(REL31_FINAL_DEF)"; exit 1; }
	rm -rf $(REL31_BUILD)/views $(REL31_BUILD)/handoff
	$(REL31_OWN) scan-enable buffer-census
	$(REL31_OWN) own-checks handoff
	$(REL31_OWN) -j 4 views-read
	$(REL31_OWN) drop-runs DROP_ACTIVITY=$(REL31_SIGNOFF_DIR)/activity/activity.tcl

# the three runs of the mended bench on the release 3.0 RTL, each of which must fail there
FIXES_FAULT_DIR := $(REL31_BUILD)/bench_fault
FIXES_RUNS := mode1_bringup relock_slip reset_stopped
.PHONY: fixes-bench-fault

fixes-bench-fault: $(REL31_APPLIED) $(REL3_APPLIED)
	rm -rf $(FIXES_FAULT_DIR)
	mkdir -p $(FIXES_FAULT_DIR)
	cp -r $(REL3_SOURCE)/rtl $(REL31_SOURCE)/tb $(REL3_SOURCE)/models $(FIXES_FAULT_DIR)/
	$(VERILATE_BENCH) --Mdir $(FIXES_FAULT_DIR)/obj $(addprefix $(FIXES_FAULT_DIR)/,$(BENCH_FILES) $(RTL_FILES)) \
		$(FIXES_FAULT_DIR)/models/*.v $(KIT_SEQUENTIAL_MODELS) > $(FIXES_FAULT_DIR)/build.log 2>&1 || { tail -n 20 $(FIXES_FAULT_DIR)/build.log; exit 1; }
	for test in $(FIXES_RUNS); do \
		$(FIXES_FAULT_DIR)/obj/Vaccentor_ilv_tb +verilator+seed+1 +test=$$test +period_ns=0.8815 > $(FIXES_FAULT_DIR)/$$test.log 2>&1; \
		if grep -q '^BENCH PASS' $(FIXES_FAULT_DIR)/$$test.log && ! grep -q '^BENCH FAIL' $(FIXES_FAULT_DIR)/$$test.log; then \
			echo "fixes-bench-fault: $$test passed on the release 3.0 RTL"; exit 1; fi; \
		grep -m 2 -E 'BENCH FAIL|ERROR|error' $(FIXES_FAULT_DIR)/$$test.log; \
	done
	@echo "fixes-bench-fault: $(FIXES_RUNS) failed on the release 3.0 RTL, as they must"
