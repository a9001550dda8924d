# Lynden-TAE flow through placement

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_MK_DIR)/..)
ifndef TOOLS_DIR
include $(REPO_ROOT)/tools/tools.mk
endif

# Design
DESIGN_TOP := lynden_tae
RTL_FILE_LIST ?= $(REPO_ROOT)/rtl/files.f
RTL_SOURCES = $(if $(wildcard $(RTL_FILE_LIST)),$(shell python3 $(FLOW_MK_DIR)/filelist.py $(RTL_FILE_LIST) $(REPO_ROOT)))
SDC_FUNC := $(REPO_ROOT)/constraints/lynden_tae.func.sdc
SDC_SHIFT := $(REPO_ROOT)/constraints/lynden_tae.shift.sdc

# Kit: ASAP7, slow corner, all three Vt flavours, memory macros last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS_SS := $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))

# Cells: the weakest sizes crowd the routing, and DFFHQx4 has no scan twin.
# Synthesis also keeps the scan flops out, which scan insertion brings in.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*_ASAP7_75t_*

# The kit's hold cells fall under the weak-size pattern above. The layout
# frees them for hold repair alone; synthesis keeps its list, so the frozen
# netlist stays as it is.
HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# Results
FLOW_DIR ?= $(REPO_ROOT)/build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
FINAL_GDS := $(FLOW_DIR)/$(DESIGN_TOP).gds
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps
STAMP := python3 $(FLOW_MK_DIR)/stamp.py

export REPO_ROOT DESIGN_TOP SDC_FUNC SDC_SHIFT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export LIBS_SS LIBS_FF MACRO_LIBS DONT_USE_CELLS SYNTH_DONT_USE HOLD_CELLS CLOCK_GATE_CELL THREADS
export FLOW_DIR SYNTH_DIR SYNTH_NETLIST

KIT_SETTINGS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS) $(DONT_USE_CELLS) $(THREADS)
LAYOUT_INPUTS := $(FLOW_MK_DIR)/common.tcl $(FLOW_MK_DIR)/settings.tcl
LAYOUT_SETTINGS := $(KIT_SETTINGS) $(HOLD_CELLS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final gds check-floorplan check-scan-order check-floorplan-selftest equivalence picture flow-clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/9_place.odb
cts: $(FLOW_DIR)/10_cts.odb
route: $(FLOW_DIR)/11_route.odb
final: $(FLOW_DIR)/12_final.odb
gds: $(FINAL_GDS)
equivalence: $(EQUIVALENCE_DIR)/passed

# Run a step with its log, show the script's own report lines, and on a
# failure the end of the log
define run_step
	@mkdir -p $(LOG_DIR)
	@echo "$(1): running"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; \
	    echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }
	@grep '^flow: ' $(LOG_DIR)/$(1).log | sed 's/^flow: /  /' || true
	@echo "$(1): done"
endef

# A stage is redone when the content of its inputs changes, not their
# dates: its stamp holds a hash of the inputs and is rewritten only when
# that hash changes. The stamp waits for its inputs to be made first.
$(STAMP_DIR)/synth: FORCE
	@test -f $(RTL_FILE_LIST) || { echo "synth: $(RTL_FILE_LIST) is missing"; exit 1; }
	@$(STAMP) $@ --root $(REPO_ROOT) --file-list $(RTL_FILE_LIST) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	    $(SDC_FUNC) --value "$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL)"

$(SYNTH_NETLIST): $(STAMP_DIR)/synth
	$(call run_step,synth,RTL_SOURCES="$(RTL_SOURCES)" $(run_synthesis))
	@$(call synthesis_summary,$(LOG_DIR)/synth.log)

# Layout stages: name, script, inputs beside the common ones
define layout_stage
$(STAMP_DIR)/$(1): FORCE $(3)
	@$(STAMP) $$@ $(FLOW_MK_DIR)/$(2) $(LAYOUT_INPUTS) $(3) --value "$(LAYOUT_SETTINGS)"

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1)
	$$(call run_step,$(1),$$(call run_layout,$(FLOW_MK_DIR)/$(2)))
endef

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,$(SYNTH_NETLIST) $(SDC_FUNC)))
$(eval $(call layout_stage,2_macros,macros.tcl,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,4_taps,taps.tcl,$(FLOW_DIR)/3_pins.odb))
$(eval $(call layout_stage,5_pdn,pdn.tcl,$(FLOW_DIR)/4_taps.odb))
$(eval $(call layout_stage,6_scan_swap,scan_swap.tcl,$(FLOW_DIR)/5_pdn.odb $(SYNTH_NETLIST)))
$(eval $(call layout_stage,7_global,place_global.tcl,$(FLOW_DIR)/6_scan_swap.odb))
$(eval $(call layout_stage,8_scan,scan_stitch.tcl,$(FLOW_DIR)/7_global.odb))
$(eval $(call layout_stage,8_spares,spares.tcl,$(FLOW_DIR)/8_scan.odb))
$(eval $(call layout_stage,9_place,place.tcl,$(FLOW_DIR)/8_spares.odb $(SDC_FUNC)))
$(eval $(call layout_stage,10_cts,cts.tcl,$(FLOW_DIR)/9_place.odb $(SDC_FUNC) $(LAYOUT_HOOK_FILES)))
$(eval $(call layout_stage,10_scan_order,scan_order.tcl,$(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/8_scan.odb $(SDC_FUNC)))
$(eval $(call layout_stage,10_shift_hold,shift_hold.tcl,$(FLOW_DIR)/10_scan_order.odb $(SDC_SHIFT)))
$(eval $(call layout_stage,11_route,route.tcl,$(FLOW_DIR)/10_shift_hold.odb $(SDC_FUNC) $(LAYOUT_HOOK_FILES)))
$(eval $(call layout_stage,11_shift_eco,shift_eco.tcl,$(FLOW_DIR)/11_route.odb $(SDC_SHIFT)))
$(eval $(call layout_stage,12_final,final.tcl,$(FLOW_DIR)/11_shift_eco.odb $(SDC_FUNC)))

# GDS: the routed DEF with the kit's cell layouts. The memory macros have
# no layout in the kit and keep their LEF views.
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(STAMP_DIR)/gds: FORCE $(FLOW_DIR)/12_final.odb
	@$(STAMP) $@ $(FLOW_MK_DIR)/gds_merge.py $(FLOW_DIR)/12_final.def --value "$(KIT_SETTINGS) $(KIT_GDS)"

$(FINAL_GDS): $(STAMP_DIR)/gds
	$(call run_step,gds,$(GDS_PYTHON) $(FLOW_MK_DIR)/gds_merge.py $(FLOW_DIR)/12_final.def $@ \
	    --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --abstract 'fakeram_*' 'fakeregfile_*')

# Pins are laid out by a script of ours from the macro stage's DEF
PIN_SCRIPTS := $(FLOW_MK_DIR)/pins.py $(FLOW_MK_DIR)/defread.py

$(STAMP_DIR)/3_pins: FORCE $(FLOW_DIR)/2_macros.odb
	@$(STAMP) $@ $(FLOW_MK_DIR)/pins.tcl $(PIN_SCRIPTS) $(LAYOUT_INPUTS) \
	    $(FLOW_DIR)/2_macros.odb --value "$(KIT_SETTINGS)"

$(FLOW_DIR)/3_pins.odb: $(STAMP_DIR)/3_pins
	python3 $(FLOW_MK_DIR)/pins.py $(FLOW_DIR)/2_macros.def $(FLOW_MK_DIR)/settings.tcl \
	    $(FLOW_DIR)/pin_placement.tcl --lef $(MACRO_LEFS)
	$(call run_step,3_pins,$(call run_layout,$(FLOW_MK_DIR)/pins.tcl))

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 $(FLOW_MK_DIR)/check_floorplan.py $(FLOW_DIR)/9_place.def \
	    --settings $(FLOW_MK_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The chains again once the tree has reordered them
check-scan-order: $(FLOW_DIR)/10_scan_order.odb
	python3 $(FLOW_MK_DIR)/check_floorplan.py $(FLOW_DIR)/10_scan_order.def \
	    --settings $(FLOW_MK_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan-selftest:
	python3 $(FLOW_MK_DIR)/check_floorplan.py --self-test \
	    --settings $(FLOW_MK_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Equivalence of the reordered netlist, scan outputs off, with the RTL
$(STAMP_DIR)/equivalence_netlist: FORCE $(FLOW_DIR)/10_scan_order.odb
	@$(STAMP) $@ $(FLOW_MK_DIR)/eq_netlist.tcl $(LAYOUT_INPUTS) $(FLOW_DIR)/10_scan_order.odb

$(EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v: $(STAMP_DIR)/equivalence_netlist
	$(call run_step,equivalence_netlist,$(call run_layout,$(FLOW_MK_DIR)/eq_netlist.tcl))

$(STAMP_DIR)/equivalence: FORCE $(EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v $(SYNTH_NETLIST)
	@$(STAMP) $@ --root $(REPO_ROOT) --file-list $(RTL_FILE_LIST) $(EQUIVALENCE_TEMPLATE) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/clock_mux_view.py \
	    $(EQUIVALENCE_DIR)/input/$(DESIGN_TOP).v $(SYNTH_NETLIST) --value "$(KIT_SETTINGS)"

$(EQUIVALENCE_DIR)/passed: $(STAMP_DIR)/equivalence
	@rm -f $@
	@echo "equivalence: running"
	$(run_equivalence)
	@touch $@
	@echo "equivalence: passed"

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:

# Layout picture for the documents, drawn by OpenROAD from the routed DEF
PICTURE_FILE ?= $(REPO_ROOT)/doc/images/routed.png
picture: $(FLOW_DIR)/12_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/12_final.def PICTURE_FILE=$(PICTURE_FILE) \
	    PICTURE_RESOLUTION=0.5 openroad -exit -no_splash $(FLOW_MK_DIR)/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "picture: $(PICTURE_FILE)"
