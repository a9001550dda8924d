# Opcode 11 in the metal layers, on the ECO layout

ECO2_DIR := eco2
ECO2_SOURCE := build/eco2/source
ECO2_DESIGN := build/eco2/design.json
ECO2_PATCHES := $(sort $(wildcard $(ECO2_DIR)/*.patch))
ECO2_CONFIG := signoff/lynden_tae_eco2.toml

.PHONY: eco2-source eco2-bench-quick eco2-model-selftest

# Copy the ECO's patched sources and apply the second change's patches on
# top. They stand apart from eco/, whose patches eco-source applies to the
# ECO level alone.
eco2-source: eco-source
	@test -n "$(ECO2_PATCHES)" || { echo "eco2: no patch in $(ECO2_DIR)"; exit 1; }
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO_SOURCE)/. $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch \
	        || { echo "eco2: $$patch does not apply cleanly"; exit 1; }; \
	done
	@if find $(ECO2_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "eco2: rejected hunks in $(ECO2_SOURCE)"; exit 1; fi
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SOURCE)"
	python3 $(ECO_DIR)/design_json.py $(ECO2_SOURCE)/design.json $(ECO2_DESIGN) --prefix $(ECO2_SOURCE)

# Design and bench checks of the second change's configuration
ECO2_BENCH_JOBS ?= 8

eco2-bench-quick: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(ECO2_BENCH_JOBS) --out build/signoff/eco2-bench-quick

# Reference model self-test on the twice-patched copy
eco2-model-selftest: eco2-source
	python3 -m unittest discover -s $(ECO2_SOURCE)/tb/model -p 'test_*.py'

# Resynthesis of the twice-patched sources with the frozen script,
# constraints and settings
ECO2_BUILD := $(REPO_ROOT)/build/eco2
ECO2_RTL_ROOT := $(ECO2_BUILD)/source
ECO2_RTL_FILE_LIST := $(ECO2_RTL_ROOT)/rtl/files.f
ECO2_RTL_SOURCES = $(if $(wildcard $(ECO2_RTL_FILE_LIST)),$(shell python3 $(FLOW_MK_DIR)/filelist.py $(ECO2_RTL_FILE_LIST) $(ECO2_RTL_ROOT)))
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
ECO2_FLOW_DIR := $(ECO2_BUILD)/flow
ECO2_LOG_DIR := $(ECO2_FLOW_DIR)/logs
ECO2_STAMP_DIR := $(ECO2_FLOW_DIR)/stamps

.PHONY: eco2-synth eco2-compare

define run_eco2_step
	@mkdir -p $(ECO2_LOG_DIR)
	@echo "$(1): running"
	@start=$$(date +%s); $(2) > $(ECO2_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO2_LOG_DIR)/$(1).log; \
	    echo "$(1): failed, see $(ECO2_LOG_DIR)/$(1).log"; exit 1; }; \
	    grep '^flow: ' $(ECO2_LOG_DIR)/$(1).log | sed 's/^flow: /  /' || true; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

$(ECO2_STAMP_DIR)/synth: FORCE
	@test -f $(ECO2_RTL_FILE_LIST) || { echo "eco2_synth: $(ECO2_RTL_FILE_LIST) is missing, run make eco2-source"; exit 1; }
	@$(STAMP) $@ --root $(ECO2_RTL_ROOT) --file-list $(ECO2_RTL_FILE_LIST) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	    $(SDC_FUNC) --value "$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL)"

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMP_DIR)/synth
	$(call run_eco2_step,eco2_synth,SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_SOURCES="$(ECO2_RTL_SOURCES)" $(run_synthesis))
	@$(call synthesis_summary,$(ECO2_LOG_DIR)/eco2_synth.log)

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Registers whose next state differs between the ECO's and the second
# change's synthesis, paired by name
ECO2_COMPARE_DIR := $(ECO2_BUILD)/compare
ECO2_CHANGED := $(ECO2_COMPARE_DIR)/changed_registers.txt

$(ECO2_STAMP_DIR)/compare: FORCE $(ECO2_SYNTH_NETLIST)
	@$(STAMP) $@ $(ECO2_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/changed_registers.py

$(ECO2_CHANGED): SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
$(ECO2_CHANGED): ECO_SYNTH_NETLIST := $(ECO2_SYNTH_NETLIST)
$(ECO2_CHANGED): ECO_COMPARE_DIR := $(ECO2_COMPARE_DIR)
$(ECO2_CHANGED): $(ECO2_STAMP_DIR)/compare
	@echo "eco2_compare: running"
	$(run_register_compare)
	@echo "eco2_compare: $$(wc -l < $@) registers change their next state"

eco2-compare: $(ECO2_CHANGED)

# Patch edits: the patch mapped onto the nearest free spares of the ECO
# layout. The ECO's routed database is read where it lies and is never a
# prerequisite, so that make does not rebuild the ECO.
ECO2_START_DIR := $(ECO_FLOW_DIR)
ECO2_START := $(ECO2_START_DIR)/12_final.odb
ECO2_PATCH := $(ECO2_DIR)/metal_patch.txt
ECO2_PATCH_DIR := $(ECO2_BUILD)/patch
ECO2_EDITS := $(ECO2_PATCH_DIR)/edits.tcl

.PHONY: eco2-edits eco2-layout

$(ECO2_STAMP_DIR)/edits: FORCE
	@$(STAMP) $@ $(FLOW_MK_DIR)/eco2_spares.py $(FLOW_MK_DIR)/defread.py $(ECO2_PATCH) $(ECO2_START_DIR)/12_final.def

$(ECO2_EDITS): $(ECO2_STAMP_DIR)/edits
	@mkdir -p $(ECO2_PATCH_DIR)
	$(call run_eco2_step,eco2_spares,python3 $(FLOW_MK_DIR)/eco2_spares.py $(ECO2_PATCH) $(ECO2_START_DIR)/12_final.def \
	    --lef $(KIT_LEFS) --edits $@ --report $(ECO2_PATCH_DIR)/spares.rpt)
	@grep '^eco2_spares: ' $(ECO2_LOG_DIR)/eco2_spares.log | tail -n 3 | sed 's/^eco2_spares: /  /'

eco2-edits: $(ECO2_EDITS)

# Layout stages of the change
run_eco2_layout = FLOW_DIR=$(ECO2_FLOW_DIR) ECO2_START=$(ECO2_START) ECO2_EDITS=$(ECO2_EDITS) $(call run_layout,$(1))

define eco2_stage
$(ECO2_STAMP_DIR)/$(1): FORCE $(3)
	@$(STAMP) $$@ $(FLOW_MK_DIR)/$(2) $(LAYOUT_INPUTS) $(3) $(4) --value "$(KIT_SETTINGS)"

$(ECO2_FLOW_DIR)/$(1).odb: $(ECO2_STAMP_DIR)/$(1)
	$$(call run_eco2_step,$(1),$$(call run_eco2_layout,$(FLOW_MK_DIR)/$(2)))
endef

$(eval $(call eco2_stage,eco2_route,eco2_metal.tcl,$(ECO2_EDITS) $(SDC_FUNC),$(ECO2_START)))
$(eval $(call eco2_stage,eco2_shift,eco2_shift.tcl,$(ECO2_FLOW_DIR)/eco2_route.odb $(SDC_SHIFT),$(FLOW_MK_DIR)/eco2_common.tcl))
$(eval $(call eco2_stage,12_final,eco2_final.tcl,$(ECO2_FLOW_DIR)/eco2_shift.odb $(SDC_FUNC),$(FLOW_MK_DIR)/eco2_common.tcl))

ECO2_GDS := $(ECO2_FLOW_DIR)/$(DESIGN_TOP).gds
$(ECO2_STAMP_DIR)/gds: FORCE $(ECO2_FLOW_DIR)/12_final.odb
	@$(STAMP) $@ $(FLOW_MK_DIR)/gds_merge.py $(ECO2_FLOW_DIR)/12_final.def --value "$(KIT_SETTINGS) $(KIT_GDS)"

$(ECO2_GDS): $(ECO2_STAMP_DIR)/gds
	$(call run_eco2_step,eco2_gds,$(GDS_PYTHON) $(FLOW_MK_DIR)/gds_merge.py $(ECO2_FLOW_DIR)/12_final.def $@ \
	    --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --abstract 'fakeram_*' 'fakeregfile_*')

eco2-layout: $(ECO2_GDS)

# Equivalence of the changed netlist with the resynthesized, twice-patched RTL
ECO2_EQUIVALENCE_DIR := $(ECO2_BUILD)/equivalence

.PHONY: eco2-equivalence eco2-handoff

$(ECO2_STAMP_DIR)/equivalence: FORCE $(ECO2_FLOW_DIR)/12_final.odb $(ECO2_SYNTH_NETLIST)
	@$(STAMP) $@ --root $(ECO2_RTL_ROOT) --file-list $(ECO2_RTL_FILE_LIST) $(EQUIVALENCE_TEMPLATE) $(TOOLS_DIR)/tools.mk \
	    $(TOOLS_DIR)/clock_mux_view.py $(ECO2_EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v $(ECO2_SYNTH_NETLIST) --value "$(KIT_SETTINGS)"

$(ECO2_EQUIVALENCE_DIR)/passed: EQUIVALENCE_DIR := $(ECO2_EQUIVALENCE_DIR)
$(ECO2_EQUIVALENCE_DIR)/passed: SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_EQUIVALENCE_DIR)/passed: RTL_SOURCES = $(ECO2_RTL_SOURCES)
$(ECO2_EQUIVALENCE_DIR)/passed: $(ECO2_STAMP_DIR)/equivalence
	@rm -f $@
	@echo "eco2_equivalence: running"
	$(run_equivalence)
	@touch $@
	@echo "eco2_equivalence: passed"

eco2-equivalence: $(ECO2_EQUIVALENCE_DIR)/passed

# Hand-off views of the changed layout, written as for the other levels
ECO2_HANDOFF_DIR := $(ECO2_BUILD)/handoff

eco2-handoff: eco2-layout
	$(MAKE) --no-print-directory handoff handoff-view-check HANDOFF_SOURCE=$(ECO2_FLOW_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

# Mask list: the layers whose shapes differ from the ECO layout's GDS. A
# change in the metal layers alone must show no base layer.
ECO2_MASK_LIST := $(ECO2_FLOW_DIR)/checks/mask_list.txt
MASK_LIST = python3 $(FLOW_MK_DIR)/mask_list.py --top $(DESIGN_TOP) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: eco2-mask-list eco2-mask-list-selftest eco2-spare-census eco2-checks

eco2-mask-list: eco2-layout
	@mkdir -p $(dir $(ECO2_MASK_LIST))
	$(MASK_LIST) --metal-only $(ECO_GDS) $(ECO2_GDS) > $(ECO2_MASK_LIST); status=$$?; cat $(ECO2_MASK_LIST); exit $$status

eco2-mask-list-selftest: eco2-layout
	$(MASK_LIST) --self-test $(ECO2_GDS)

# Spares of the changed layout: the used ones against the specification's
# planned use by group and role, each feeding only the registers that the
# change alters, and every free one as it stood in the start layout
eco2-spare-census: eco2-layout $(ECO2_CHANGED)
	python3 flow/spare_census.py $(ECO2_FLOW_DIR)/12_final.def --lef $(KIT_LEFS) --expect $(SPARE_GATES) \
	    --start $(ECO2_START_DIR)/12_final.def --plan doc/specification.rst --changed $(ECO2_CHANGED)

# Own checks of the changed layout. The scan chains are those of the
# signed-off layout in their order after the clock tree, since the change
# adds no register.
eco2-checks: eco2-layout
	$(MAKE) --no-print-directory check-targets clock-report reset-sim scan-sim hold-report \
	    DEF=$(ECO2_FLOW_DIR)/12_final.def SPEF=$(ECO2_FLOW_DIR)/12_final.spef NETLIST=$(ECO2_FLOW_DIR)/12_final.v \
	    SCAN_NETLIST=$(ECO2_FLOW_DIR)/12_final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains_ordered.rpt \
	    SCAN_OUT=$(ECO2_BUILD)/scan_sim CHECK_DIR=$(ECO2_FLOW_DIR)/checks
	$(MAKE) --no-print-directory eco2-spare-census eco2-mask-list
	@echo "eco2-checks: all passed"

# The nets of the ECO netlist that the patch reuses, each proved equal to
# the RTL signal that the specification names for it, and each seen to
# fail against the signal's complement
NET_PROOFS = python3 $(FLOW_MK_DIR)/eco2_net_proofs.py $(ECO2_DIR)/net_proofs.txt $(ECO_FLOW_DIR)/12_final.v \
    --top $(DESIGN_TOP) --lib $(LIBS_SS) $(MACRO_LIBS)

.PHONY: eco2-net-proofs eco2-net-proofs-selftest

eco2-net-proofs:
	$(NET_PROOFS)

eco2-net-proofs-selftest:
	$(NET_PROOFS) --self-test
