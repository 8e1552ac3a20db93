EQUIVALENCE_WALL_S ?= 1200
empty :=
space := $(empty) $(empty)
comma := ,
listed = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# the checker refuses paths through a link and inputs in its own folder
EQUIVALENCE_REAL_DIR = $$(realpath -m $(EQUIVALENCE_DIR))

# an output that the netlist has and the reference lacks, taken off a copy
strip_output = perl -0pe '$$n = 0; \
	$$n += s{(module\s+$(DESIGN)\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*$(1)\s*$$/ } split(/,/, $$2)) . $$3}se; \
	$$n += s{\boutput\s+(\[[^\]]*\]\s*)?$(1)\s*;}{wire $$1$(1);}; \
	END { exit 1 if $$n != 2 }'

define EQUIVALENCE_CHECK
@set -e; \
dir=$(EQUIVALENCE_REAL_DIR); \
rm -rf $$dir; \
mkdir -p $$dir/in; \
$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(RTL_FILES) \
	> $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
golden_x=free; \
if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt; then \
	golden_x=dont_care; \
	echo "the RTL leaves values open, so an x of the reference may take any value:"; \
	grep -E '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt | head -n 5; \
fi; \
cp $(EQUIVALENCE_NETLIST) $$dir/in/net.v; \
$(foreach port,$(SCAN_OUTPUTS),\
	$(call strip_output,$(port)) $$dir/in/net.v > $$dir/in/net.tmp || { echo "no output $(port) in $(EQUIVALENCE_NETLIST)"; exit 1; }; \
	mv $$dir/in/net.tmp $$dir/in/net.v; )\
cp -r $(SYNTH_DIR)/stages $$dir/in/stages; \
{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(DESIGN)'"; \
	echo "verilog_design2_top: '$(DESIGN)'"; \
	echo "liberty_files: $(call listed,$(SLOW_LIBS) $(MACRO_LIBS))"; \
	echo "mode: replace"; \
	echo "golden_x: $$golden_x"; \
	echo "coarse_cells: true"; \
	echo "clock: $(call listed,$(CLOCK_PORTS))"; \
	echo "control_rule: off"; \
	echo "constants: {$(SCAN_ENABLE): 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(TOOL_THREADS)"; \
	echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	echo "report_json: report.json"; \
	echo "log_file: eqcheck.log"; \
} > $$dir/job.yaml; \
status=0; \
(cd $$dir && eqcheck --config job.yaml > run.txt 2>&1) || status=$$?; \
grep -v 'search is at work' $$dir/run.txt | tail -n 15; \
exit $$status
endef
