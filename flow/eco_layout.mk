# Engineering change on the routed layout

ECO_BUILD := $(REPO_ROOT)/build/eco
ECO_RTL_ROOT := $(ECO_BUILD)/source
ECO_RTL_FILE_LIST := $(ECO_RTL_ROOT)/rtl/files.f
ECO_RTL_SOURCES = $(if $(wildcard $(ECO_RTL_FILE_LIST)),$(shell python3 $(FLOW_MK_DIR)/filelist.py $(ECO_RTL_FILE_LIST) $(ECO_RTL_ROOT)))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
ECO_STAMP_DIR := $(ECO_FLOW_DIR)/stamps

.PHONY: eco-synth eco-layout eco-equivalence eco-handoff eco-checks

eco-synth: $(ECO_SYNTH_NETLIST)

# Run an ECO step with its log, as run_step does for the flow
define run_eco_step
	@mkdir -p $(ECO_LOG_DIR)
	@echo "$(1): running"
	@start=$$(date +%s); $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOG_DIR)/$(1).log; \
	    echo "$(1): failed, see $(ECO_LOG_DIR)/$(1).log"; exit 1; }; \
	    grep '^flow: ' $(ECO_LOG_DIR)/$(1).log | sed 's/^flow: /  /' || true; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesize the patched sources with the frozen synthesis script,
# constraints and settings. The patches must be applied first (eco-source).
$(ECO_STAMP_DIR)/synth: FORCE
	@test -f $(ECO_RTL_FILE_LIST) || { echo "eco_synth: $(ECO_RTL_FILE_LIST) is missing, run make eco-source"; exit 1; }
	@$(STAMP) $@ --root $(ECO_RTL_ROOT) --file-list $(ECO_RTL_FILE_LIST) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	    $(SDC_FUNC) --value "$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL)"

$(ECO_SYNTH_NETLIST): $(ECO_STAMP_DIR)/synth
	$(call run_eco_step,eco_synth,SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL_SOURCES)" $(run_synthesis))
	@$(call synthesis_summary,$(ECO_LOG_DIR)/eco_synth.log)

# Registers whose next state differs between the frozen and the patched
# synthesis, paired by name
ECO_COMPARE_DIR := $(ECO_BUILD)/compare
ECO_CHANGED := $(ECO_COMPARE_DIR)/changed_registers.txt

# The frozen synthesis and the start database are read where they lie, and
# are never prerequisites, so that make does not rebuild the signed-off flow
$(ECO_STAMP_DIR)/compare: FORCE $(ECO_SYNTH_NETLIST)
	@$(STAMP) $@ $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(TOOLS_DIR)/tools.mk

$(ECO_CHANGED): $(ECO_STAMP_DIR)/compare
	@echo "eco_compare: running"
	$(run_register_compare)
	@echo "eco_compare: $$(wc -l < $@) registers change their next state"

# Netlist edits: the patched cones copied into the routed netlist, and the
# lanes' last select
ECO_START_DIR := $(FLOW_DIR)
ECO_START := $(ECO_START_DIR)/12_final.odb
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_PATCH_SCRIPTS := $(FLOW_MK_DIR)/eco_patch.py $(FLOW_MK_DIR)/eco_netlist.py

$(ECO_STAMP_DIR)/patch: FORCE $(ECO_CHANGED)
	@$(STAMP) $@ $(ECO_PATCH_SCRIPTS) $(ECO_START_DIR)/12_final.v $(ECO_SYNTH_NETLIST) $(ECO_CHANGED)

$(ECO_EDITS): $(ECO_STAMP_DIR)/patch
	@mkdir -p $(ECO_PATCH_DIR)
	$(call run_eco_step,eco_patch,python3 $(FLOW_MK_DIR)/eco_patch.py $(ECO_START_DIR)/12_final.v \
	    $(ECO_SYNTH_NETLIST) $(ECO_CHANGED) --top $(DESIGN_TOP) --lib $(LIBS_SS) $(MACRO_LIBS) \
	    --last-select u_lane_a --last-select u_lane_b --edits $@ --report $(ECO_PATCH_DIR)/patch.rpt)
	@grep '^eco_patch: ' $(ECO_LOG_DIR)/eco_patch.log | sed 's/^eco_patch: /  /'

# Layout stages of the change: name, script, prerequisites, inputs that
# only count for the stamp
ECO_LAYOUT_INPUTS := $(LAYOUT_INPUTS) $(FLOW_MK_DIR)/eco_common.tcl
run_eco_layout = FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) $(call run_layout,$(1))

define eco_stage
$(ECO_STAMP_DIR)/$(1): FORCE $(3)
	@$(STAMP) $$@ $(FLOW_MK_DIR)/$(2) $(ECO_LAYOUT_INPUTS) $(3) $(4) --value "$(KIT_SETTINGS)"

$(ECO_FLOW_DIR)/$(1).odb: $(ECO_STAMP_DIR)/$(1)
	$$(call run_eco_step,$(1),$$(call run_eco_layout,$(FLOW_MK_DIR)/$(2)))
endef

$(eval $(call eco_stage,eco_route,eco_route.tcl,$(ECO_EDITS) $(SDC_FUNC),$(ECO_START)))
$(eval $(call eco_stage,eco_shift,eco_shift.tcl,$(ECO_FLOW_DIR)/eco_route.odb $(SDC_SHIFT)))
$(eval $(call eco_stage,12_final,eco_final.tcl,$(ECO_FLOW_DIR)/eco_shift.odb $(SDC_FUNC)))

ECO_GDS := $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds
$(ECO_STAMP_DIR)/gds: FORCE $(ECO_FLOW_DIR)/12_final.odb
	@$(STAMP) $@ $(FLOW_MK_DIR)/gds_merge.py $(ECO_FLOW_DIR)/12_final.def --value "$(KIT_SETTINGS) $(KIT_GDS)"

$(ECO_GDS): $(ECO_STAMP_DIR)/gds
	$(call run_eco_step,eco_gds,$(GDS_PYTHON) $(FLOW_MK_DIR)/gds_merge.py $(ECO_FLOW_DIR)/12_final.def $@ \
	    --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --abstract 'fakeram_*' 'fakeregfile_*')

eco-layout: $(ECO_GDS)

# Equivalence of the changed netlist with the patched RTL
ECO_EQUIVALENCE_DIR := $(ECO_BUILD)/equivalence

$(ECO_STAMP_DIR)/equivalence: FORCE $(ECO_FLOW_DIR)/12_final.odb $(ECO_SYNTH_NETLIST)
	@$(STAMP) $@ --root $(ECO_RTL_ROOT) --file-list $(ECO_RTL_FILE_LIST) $(EQUIVALENCE_TEMPLATE) $(TOOLS_DIR)/tools.mk \
	    $(TOOLS_DIR)/clock_mux_view.py $(ECO_EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v $(ECO_SYNTH_NETLIST) --value "$(KIT_SETTINGS)"

$(ECO_EQUIVALENCE_DIR)/passed: EQUIVALENCE_DIR := $(ECO_EQUIVALENCE_DIR)
$(ECO_EQUIVALENCE_DIR)/passed: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_EQUIVALENCE_DIR)/passed: RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_STAMP_DIR)/equivalence
	@rm -f $@
	@echo "eco_equivalence: running"
	$(run_equivalence)
	@touch $@
	@echo "eco_equivalence: passed"

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

# Hand-off views of the changed layout, written as for the signed-off one
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff handoff-view-check HANDOFF_SOURCE=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# The frozen check's except list names the cells that the change removes.
# eco-frozen-except writes it into the ECO's configuration from the patch
# report, and the ECO's checks refuse a list that differs from the build.
ECO_CONFIG := signoff/lynden_tae_eco.toml
.PHONY: eco-frozen-except eco-frozen-except-check

eco-frozen-except: $(ECO_EDITS)
	python3 eco/frozen_except.py $(ECO_PATCH_DIR)/patch.rpt $(ECO_CONFIG)

eco-frozen-except-check: $(ECO_EDITS)
	python3 eco/frozen_except.py $(ECO_PATCH_DIR)/patch.rpt $(ECO_CONFIG) --check

# Own checks of the changed layout. The scan chains are those of the
# signed-off layout in their order after the clock tree, since the change
# adds no register. The change uses no spare cell, so every one stays.
eco-checks: eco-layout
	$(MAKE) --no-print-directory eco-frozen-except-check
	$(MAKE) --no-print-directory check-targets clock-report reset-sim scan-sim spare-census hold-report \
	    DEF=$(ECO_FLOW_DIR)/12_final.def SPEF=$(ECO_FLOW_DIR)/12_final.spef NETLIST=$(ECO_FLOW_DIR)/12_final.v \
	    SCAN_NETLIST=$(ECO_FLOW_DIR)/12_final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains_ordered.rpt \
	    SCAN_OUT=$(ECO_BUILD)/scan_sim CHECK_DIR=$(ECO_FLOW_DIR)/checks
	@echo "eco-checks: all passed"
