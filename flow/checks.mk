# Specification targets that sign-off does not measure
CHECK_DIR ?= $(FLOW_DIR)/checks
NETLIST ?= $(SYNTH_NETLIST)
DEF ?= $(FLOW_DIR)/12_final.def
SPEF ?= $(FLOW_DIR)/12_final.spef
KIT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CLOCK_LOG = $(CHECK_DIR)/clock_report.log
RESET_DIR = $(CHECK_DIR)/reset
RESET_RUN = python3 tb/reset/run_reset.py --kit-models $(PLATFORM_DIR)/verilog/stdcell \
    --file-list $(RESET_DIR)/files.f --out $(RESET_DIR) \
    --simulate "$(call reset_simulation,$(RESET_DIR)/files.f,tae_reset_tb)"

.PHONY: checks checks-selftest check-targets check-targets-selftest clock-report clock-report-selftest
.PHONY: reset-sim reset-sim-selftest

# Every check of the routed design, and every self-test
checks: final
	$(MAKE) --no-print-directory check-targets clock-report reset-sim scan-sim spare-census hold-report NETLIST=$(FLOW_DIR)/12_final.v
	@echo "checks: all passed"

checks-selftest: check-targets-selftest clock-report-selftest reset-sim-selftest scan-sim-selftest spare-census-selftest \
    hold-report-selftest
	@echo "checks-selftest: all passed"

# Utilization, pin edges and SLVT share of a placed or routed DEF
check-targets:
	python3 flow/check_targets.py $(DEF) --settings flow/settings.tcl --lef $(KIT_LEFS)

check-targets-selftest:
	python3 flow/check_targets.py --self-test --settings flow/settings.tcl --lef $(KIT_LEFS)

# Insertion delay, skew and port register spread of a layout with its tree
clock-report:
	@mkdir -p $(CHECK_DIR)
	@{ CLOCK_DEF=$(DEF) CLOCK_SPEF=$(SPEF) SDC_SHIFT=$(SDC_SHIFT) CLOCK_REPORT=$(CHECK_DIR)/clock_report.rpt \
	    $(call run_layout,flow/clock_report.tcl); echo "exit status $$?"; } 2>&1 | tee $(CLOCK_LOG) | grep '^clock: ' || true
	@grep -q '^exit status 0$$' $(CLOCK_LOG) && grep -q '^clock: PASS' $(CLOCK_LOG) \
	    || { grep -q '^clock: FAIL' $(CLOCK_LOG) || tail -n 20 $(CLOCK_LOG); exit 1; }

# The placed design has no tree yet, so the report must refuse it
clock-report-selftest: place
	! $(MAKE) --no-print-directory clock-report DEF=$(FLOW_DIR)/9_place.def CHECK_DIR=$(CHECK_DIR)/selftest
	grep -q 'FAIL: core_clk: no clock tree' $(CHECK_DIR)/selftest/clock_report.log
	! $(MAKE) --no-print-directory clock-report DEF=$(CHECK_DIR)/selftest/missing.def CHECK_DIR=$(CHECK_DIR)/selftest
	grep -q 'missing.def is missing' $(CHECK_DIR)/selftest/clock_report.log
	@echo "clock-report-selftest: PASS, the placed design and a missing DEF both failed"

# Control outputs after reset, netlist in four states from X
reset-sim:
	$(RESET_RUN) $(NETLIST)

reset-sim-selftest: $(SYNTH_NETLIST)
	$(RESET_RUN) --self-test $(SYNTH_NETLIST)

.PHONY: scan-sim scan-sim-selftest

# Scan shift through every chain of a stitched netlist, by default the
# routed one, and the self-test, which must fail on a copy with one chain
# broken. The chains are stitched after global placement and
# reordered after the clock tree, so the routed netlist goes with the
# second chain report and the placed one with the first.
SCAN_NETLIST ?= $(FLOW_DIR)/12_final.v
SCAN_SELFTEST_NETLIST ?= $(FLOW_DIR)/9_place.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains_ordered.rpt
SCAN_SELFTEST_REPORT ?= $(FLOW_DIR)/scan_chains.rpt
SCAN_SIM = python3 tb/scan/scan_sim.py \
    --kit-models $(PLATFORM_DIR)/verilog/stdcell --simulator '$(call run_netlist_simulation,{files},{top})'

scan-sim:
	$(SCAN_SIM) --report $(SCAN_REPORT) $(SCAN_NETLIST) $(if $(SCAN_OUT),--out $(SCAN_OUT))

scan-sim-selftest: place
	$(SCAN_SIM) --report $(SCAN_SELFTEST_REPORT) --selftest $(SCAN_SELFTEST_NETLIST)

.PHONY: spare-census spare-census-selftest hold-report hold-report-selftest

# Spare cells of a placed or routed layout, by type and group. The count is
# the specification's spare budget (section "Spare cells").
SPARE_GATES := 880

spare-census:
	python3 flow/spare_census.py $(DEF) --lef $(KIT_LEFS) --expect $(SPARE_GATES) --region

spare-census-selftest:
	python3 flow/spare_census.py --self-test --lef $(KIT_LEFS)

# Hold buffers of a routed layout by where they sit
hold-report:
	@mkdir -p $(CHECK_DIR)
	python3 flow/hold_buffers.py $(DEF) --lef $(KIT_LEFS) --json $(CHECK_DIR)/hold_buffers.json

hold-report-selftest:
	python3 flow/hold_buffers.py --self-test --lef $(KIT_LEFS)

.PHONY: hold-compare

# The flow's hold at FF on each wire model that a repair stage uses, against
# sign-off's figures of the same routed layout, endpoint by endpoint. The
# stage margins in the settings come from this (specification, section
# "Hold margins"). HOLD_SIGNOFF is the out folder of a sign-off run with
# the slack check on HOLD_DB's layout.
HOLD_DB ?= $(FLOW_DIR)/12_final.odb
HOLD_DEF ?= $(FLOW_DIR)/12_final.def
HOLD_SIGNOFF ?= $(SIGNOFF_DIR)/lynden_tae
HOLD_DIR ?= $(CHECK_DIR)/hold_compare
HOLD_WIRE_MODELS := placement global_route extracted

hold-compare:
	@mkdir -p $(HOLD_DIR)
	@for mode in func shift; do \
	    test -s $(HOLD_SIGNOFF)/timing/$$mode/FF/sta.tsv \
	        || { echo "hold-compare: $(HOLD_SIGNOFF)/timing/$$mode/FF/sta.tsv is missing or empty"; exit 1; }; \
	    for wires in $(HOLD_WIRE_MODELS); do \
	        echo "hold-compare: $$mode mode, $$wires wires"; \
	        HOLD_DB=$(HOLD_DB) HOLD_MODE=$$mode HOLD_WIRES=$$wires HOLD_OUT=$(HOLD_DIR)/$$mode.$$wires.end \
	            FLOW_DIR=$(HOLD_DIR) $(call run_layout,flow/hold_endpoints.tcl) > $(HOLD_DIR)/$$mode.$$wires.log 2>&1 \
	            || { tail -n 20 $(HOLD_DIR)/$$mode.$$wires.log; exit 1; }; \
	        python3 flow/hold_compare.py $(HOLD_DIR)/$$mode.$$wires.end $(HOLD_SIGNOFF)/timing/$$mode/FF/sta.tsv \
	            $(HOLD_DEF) > $(HOLD_DIR)/$$mode.$$wires.txt; status=$$?; \
	        cat $(HOLD_DIR)/$$mode.$$wires.txt; test $$status -eq 0 || exit 1; \
	    done; \
	done

.PHONY: setup-compare

# The flow's setup at SS on the routed wires against sign-off's figures of
# the same layout, endpoint by endpoint. The opcode 11 change's go figures
# come from this (specification, section "Opcode 11 in the metal layers").
# Few ends lie within 30 ps at sign-off, so ends under 150 ps count as near,
# which takes in the patch points of the change. Shift mode is left out:
# its ends have over a nanosecond of setup slack.
SETUP_NEAR := 150

setup-compare:
	@mkdir -p $(HOLD_DIR)
	@for mode in func; do \
	    test -s $(HOLD_SIGNOFF)/timing/$$mode/SS/sta.tsv \
	        || { echo "setup-compare: $(HOLD_SIGNOFF)/timing/$$mode/SS/sta.tsv is missing or empty"; exit 1; }; \
	    echo "setup-compare: $$mode mode, extracted wires"; \
	    HOLD_DB=$(HOLD_DB) HOLD_MODE=$$mode HOLD_WIRES=extracted HOLD_KIND=max HOLD_OUT=$(HOLD_DIR)/$$mode.setup.end \
	        FLOW_DIR=$(HOLD_DIR) $(call run_layout,flow/hold_endpoints.tcl) > $(HOLD_DIR)/$$mode.setup.log 2>&1 \
	        || { tail -n 20 $(HOLD_DIR)/$$mode.setup.log; exit 1; }; \
	    python3 flow/hold_compare.py --kind max --near $(SETUP_NEAR) $(HOLD_DIR)/$$mode.setup.end $(HOLD_SIGNOFF)/timing/$$mode/SS/sta.tsv \
	        $(HOLD_DEF) > $(HOLD_DIR)/$$mode.setup.txt; status=$$?; \
	    cat $(HOLD_DIR)/$$mode.setup.txt; test $$status -eq 0 || exit 1; \
	done

.PHONY: crossing-sim crossing-sim-selftest

# Takes of the held data crossing against the last change of its held word,
# with short source resets, and the self-test, which must fail on a copy
# whose request every source reset clears and on one that reloads its held
# data at every edge
CROSSING_DIR ?= $(REPO_ROOT)/build/crossing
CROSSING_RTL ?= rtl/tae_crossing.sv
CROSSING_BENCH := tb/crossing/tae_crossing_tb.sv
CROSSING_BAD_REQUEST := tests/cases/tae_crossing_request_reset.sv
CROSSING_BAD_HELD := tests/cases/tae_crossing_held_every_edge.sv
CROSSING_SUMMARY := '^crossing: [0-9]+ resets, [0-9]+ takes, closest gap [0-9]+ ps, '

# Run the bench on the crossing in the first argument, logging to the second
define run_crossing
	@mkdir -p $(CROSSING_DIR)
	@{ $(call rtl_simulation,rtl/tae_sync.sv $(1) $(CROSSING_BENCH),tae_crossing_tb); echo "exit status $$?"; } 2>&1 \
	    | tee $(2) | grep '^crossing: ' || true
endef

# Run the bench on a bad copy, the first argument, and pass only on torn takes
define expect_torn_takes
	$(call run_crossing,$(1),$(2))
	@! grep -q '^exit status 0$$' $(2) \
	    || { echo "crossing-sim-selftest: FAIL, the bench passed $(1)"; exit 1; }
	@grep -q '^crossing: FAIL: torn take at ' $(2) \
	    && grep -Eq $(CROSSING_SUMMARY)'FAIL$$' $(2) \
	    || { tail -n 20 $(2); echo "crossing-sim-selftest: FAIL, the bench failed $(1) without a torn take"; exit 1; }
	@echo "crossing-sim-selftest: $(3) failed on torn takes"
endef

crossing-sim:
	$(call run_crossing,$(CROSSING_RTL),$(CROSSING_DIR)/crossing.log)
	@grep -q '^exit status 0$$' $(CROSSING_DIR)/crossing.log \
	    && grep -Eq $(CROSSING_SUMMARY)'PASS$$' $(CROSSING_DIR)/crossing.log \
	    || { grep -Eq $(CROSSING_SUMMARY)'FAIL$$' $(CROSSING_DIR)/crossing.log || tail -n 20 $(CROSSING_DIR)/crossing.log; exit 1; }

crossing-sim-selftest:
	$(call expect_torn_takes,$(CROSSING_BAD_REQUEST),$(CROSSING_DIR)/selftest_request.log,the copy whose request every source reset clears)
	$(call expect_torn_takes,$(CROSSING_BAD_HELD),$(CROSSING_DIR)/selftest_held.log,the copy that reloads its held data at every edge)
	@echo "crossing-sim-selftest: PASS"
