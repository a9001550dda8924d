# Tool commands of the flow

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Every tool runs on 8 threads, so runs repeat on any machine
THREADS := 8

# Synthesis: the Tcl script reads its settings from the environment, and
# the last note of the run gives cells, area and the estimated slack
run_synthesis = gatesyn $(TOOLS_DIR)/synth.tcl
synthesis_summary = grep -h 'FLOW-040' $(1) || true

# Place and route: one OpenROAD Tcl script a stage
run_layout = laypnr -exit $(1)

# Equivalence of the last netlist with the RTL. Where the reference shows
# values that the RTL leaves open, any value of the netlist passes there.
# The checker refuses paths through the build link and inputs in its
# working folder, so it runs in the real folder with the inputs one folder
# below.
EQUIVALENCE_TEMPLATE := $(TOOLS_DIR)/eqcheck.yaml.in

define run_equivalence
	@mkdir -p $(EQUIVALENCE_DIR)/input
	@gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --all-boxes --threads $(THREADS) \
	    --findings $(EQUIVALENCE_DIR)/input/ref.findings \
	    -o $(EQUIVALENCE_DIR)/input/ref.v $(RTL_SOURCES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@python3 $(TOOLS_DIR)/clock_mux_view.py $(EQUIVALENCE_DIR)/input/ref.v $(EQUIVALENCE_DIR)/input/ref_view.v --select test_mode
	@python3 $(TOOLS_DIR)/clock_mux_view.py $(EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v \
	    $(EQUIVALENCE_DIR)/input/$(DESIGN_TOP)_view.v --select test_mode
	@rm -rf $(EQUIVALENCE_DIR)/input/hints
	@cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/input/hints
	@sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@GOLDEN_X@|free|' \
	    -e "s|@LIBS@|$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)',)|" \
	    -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIVALENCE_TEMPLATE) > $(EQUIVALENCE_DIR)/job.yaml
	@cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -n 5 run.log; exit $$status
endef

# Steps of the layout tool's own, sourced by the flow at named points
LAYOUT_HOOKS := $(TOOLS_DIR)/hooks
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/*.tcl)
export LAYOUT_HOOKS

# ---- Reset simulation of a netlist ----
# Four-state run from X with the kit's cell models and their timing off.
# The first argument is the file list, the second the testbench top.
reset_simulation = poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2)

# ---- Scan shift simulation of a netlist ----
# Four-state run from X with the kit's cell models and their timing off, on
# 4 threads. The first argument is the file list, the second the testbench top.
run_netlist_simulation = poppy sim -nospecify --threads 4 -f $(1) --top $(2)

# Check that every tool of the build is installed
.PHONY: tools-check
tools-check:
	@for tool in signoff gatesyn laypnr eqcheck poppy openroad klayout verilator; do \
	    command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: every tool is installed"

# Registers whose next state differs between two synthesized netlists,
# paired by name, one a line in $@. Every other register and output must be
# proved equal, so the search has to end with no point left undecided.
define run_register_compare
	@rm -rf $(ECO_COMPARE_DIR)/input && mkdir -p $(ECO_COMPARE_DIR)/input
	@cp $(SYNTH_NETLIST) $(ECO_COMPARE_DIR)/input/frozen.v
	@cp $(ECO_SYNTH_NETLIST) $(ECO_COMPARE_DIR)/input/patched.v
	@{ echo "input_paths: ['input/frozen.v', 'input/patched.v']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,\]/]/'; \
	   echo "registers: paired"; echo "clock: ['core_clk', 'ring_clk', 'scan_clk']"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; echo "search: points"; \
	   echo "max_reported_differences: 100000"; echo "budget_wall_s: 1800"; echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(ECO_COMPARE_DIR)/job.yaml
	@cd $$(realpath $(ECO_COMPARE_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -n 5 run.log; \
	    test $$status -le 2 || exit 1; \
	    grep -Eq 'Verdict: (EQUIVALENT|INCONCLUSIVE .*points-left.* 0 are not decided)' run.log \
	        || { echo "eco_compare: the comparison left points undecided"; exit 1; }
	@python3 $(TOOLS_DIR)/changed_registers.py $(ECO_COMPARE_DIR)/report.json > $@
endef

# ---- Timed simulation of RTL ----
# Four-state run with the sources' # delays, on 4 threads. The RTL sets no
# time unit, so it is given the testbenches' 1ns/1ps. The first argument is
# the source files, the second the testbench top.
rtl_simulation = poppy sim --timescale 1ns/1ps --threads 4 $(1) --top $(2)
