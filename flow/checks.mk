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
	$(MAKE) --no-print-directory check-targets clock-report reset-sim scan-sim NETLIST=$(FLOW_DIR)/12_final.v
	@echo "checks: all passed"

checks-selftest: check-targets-selftest clock-report-selftest reset-sim-selftest scan-sim-selftest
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
# broken
SCAN_NETLIST ?= $(FLOW_DIR)/12_final.v
SCAN_SELFTEST_NETLIST ?= $(FLOW_DIR)/9_place.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.rpt
SCAN_SIM = python3 tb/scan/scan_sim.py --report $(SCAN_REPORT) \
    --kit-models $(PLATFORM_DIR)/verilog/stdcell --simulator '$(call run_netlist_simulation,{files},{top})'

scan-sim:
	$(SCAN_SIM) $(SCAN_NETLIST) $(if $(SCAN_OUT),--out $(SCAN_OUT))

scan-sim-selftest: place
	$(SCAN_SIM) --selftest $(SCAN_SELFTEST_NETLIST)
