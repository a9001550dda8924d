# Hand-off views of the routed block

HANDOFF_DIR ?= $(REPO_ROOT)/build/handoff
HANDOFF_STAGE ?= 12_final
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_COMMITTED_DIR ?= $(REPO_ROOT)/constraints/handoff
LIBS_TT := $(subst _SS_,_TT_,$(LIBS_SS))

# The layout whose views are written, by default the signed-off one
HANDOFF_SOURCE ?= $(FLOW_DIR)
HANDOFF_DB := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).odb
HANDOFF_DEF := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).def
HANDOFF_FLOW_SPEF := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).spef
HANDOFF_FLOW_NETLIST := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).v
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_SESSION := $(FLOW_MK_DIR)/handoff_session.tcl
SDC_VIEWS := python3 $(FLOW_MK_DIR)/sdc_views.py

export HANDOFF_DIR HANDOFF_STAGE HANDOFF_THREADS LIBS_TT
export HANDOFF_SOURCE

HANDOFF_GDS := $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_TOP).$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN_TOP).$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN_TOP).$(mode).sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/sdc/$(DESIGN_TOP).func.model.sdc
HANDOFF_PINS := $(HANDOFF_DIR)/committed/$(DESIGN_TOP).pins.csv
HANDOFF_TOP_SDC := $(HANDOFF_DIR)/committed/$(DESIGN_TOP).top.sdc
HANDOFF_COMMITTED := $(HANDOFF_PINS) $(HANDOFF_TOP_SDC)

.PHONY: handoff handoff-committed handoff-compare handoff-compare-selftest handoff-sdc-check
.PHONY: handoff-view-check handoff-view-check-selftest handoff-sdc-check-selftest

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
    handoff-sdc-check handoff-committed
	@echo "handoff: views of $(HANDOFF_STAGE) in $(HANDOFF_DIR)"

# Run a layout session with its log; on a failure show the log's end
define handoff_session
	@mkdir -p $(HANDOFF_LOG_DIR)
	@echo "$(1): running"
	@start=$$(date +%s); $(2) $(call run_layout,$(3)) > $(HANDOFF_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOG_DIR)/$(1).log; echo "$(1): failed, see $(HANDOFF_LOG_DIR)/$(1).log"; exit 1; }; \
	    grep '^handoff: ' $(HANDOFF_LOG_DIR)/$(1).log | sed 's/^handoff: /  /'; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Layout, netlist and abstract
$(HANDOFF_GDS): $(HANDOFF_SOURCE)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_FLOW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_DB) $(FLOW_MK_DIR)/handoff_lef.tcl $(HANDOFF_SESSION)
	$(call handoff_session,abstract_lef,HANDOFF_LEF=$@,$(FLOW_MK_DIR)/handoff_lef.tcl)

# Mode constraints, read on the routed block and written back resolved
$(HANDOFF_DIR)/sdc/$(DESIGN_TOP).%.sdc: $(REPO_ROOT)/constraints/$(DESIGN_TOP).%.sdc $(HANDOFF_DB) $(HANDOFF_FLOW_SPEF) \
    $(FLOW_MK_DIR)/handoff_sdc.tcl $(HANDOFF_SESSION)
	$(call handoff_session,sdc_$*,HANDOFF_MODE_SDC=$< HANDOFF_RESOLVED_SDC=$@,$(FLOW_MK_DIR)/handoff_sdc.tcl)

# Resolved constraints: no source, variable or procedure of the sign-off
# SDC library may remain, and each must read back on the netlist in a session
# of its own
SIGNOFF_SDC_PROCS := at_mean_arrival mean_clock_arrival clock_arrival

handoff-sdc-check: $(HANDOFF_SDCS) $(HANDOFF_TOP_SDC) $(HANDOFF_NETLIST)
	@for sdc in $(HANDOFF_SDCS) $(HANDOFF_TOP_SDC); do \
	    $(SDC_VIEWS) check $$sdc --procs $(SIGNOFF_SDC_PROCS) || exit 1; \
	done
	$(foreach sdc,$(HANDOFF_SDCS) $(HANDOFF_TOP_SDC),$(call handoff_readback,$(sdc)))
	@echo "handoff-sdc-check: passed"

# The check must refuse the project's own SDC, which sources that library
handoff-sdc-check-selftest:
	@mkdir -p $(HANDOFF_LOG_DIR)
	@! $(SDC_VIEWS) check $(SDC_FUNC) --procs $(SIGNOFF_SDC_PROCS) > $(HANDOFF_LOG_DIR)/sdc_check_selftest.log
	@tail -n 1 $(HANDOFF_LOG_DIR)/sdc_check_selftest.log
	@echo "handoff-sdc-check-selftest: PASS, the unresolved SDC failed"

define handoff_readback
	@mkdir -p $(HANDOFF_LOG_DIR)
	@HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_READBACK=$(1) $(call run_layout,$(FLOW_MK_DIR)/handoff_readback.tcl) \
	    > $(HANDOFF_LOG_DIR)/readback_$(notdir $(1)).log 2>&1 \
	    && grep -q '^handoff: .*clocks' $(HANDOFF_LOG_DIR)/readback_$(notdir $(1)).log \
	    || { tail -n 20 $(HANDOFF_LOG_DIR)/readback_$(notdir $(1)).log; echo "readback of $(1) failed"; exit 1; }
	@grep '^handoff: ' $(HANDOFF_LOG_DIR)/readback_$(notdir $(1)).log | sed 's/^handoff: /  /'

endef

# Timing views, one session a corner
$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/sdc/$(DESIGN_TOP).func.sdc $(FLOW_MK_DIR)/sdc_views.py
	$(SDC_VIEWS) model $< $@

$(HANDOFF_DIR)/lib/$(DESIGN_TOP).%.lib $(HANDOFF_DIR)/spef/$(DESIGN_TOP).%.spef: $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) \
    $(FLOW_MK_DIR)/handoff_corner.tcl $(HANDOFF_SESSION)
	$(call handoff_session,corner_$*,HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/lib/$(DESIGN_TOP).$*.lib HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN_TOP).$*.spef, \
	    $(FLOW_MK_DIR)/handoff_corner.tcl)

# Committed files, built afresh, and their comparison with the tracked copies
handoff-committed: $(HANDOFF_COMMITTED)

$(HANDOFF_PINS): $(HANDOFF_DEF) $(FLOW_MK_DIR)/handoff_pins.py
	@mkdir -p $(@D)
	python3 $(FLOW_MK_DIR)/handoff_pins.py $< $@ --stage $(HANDOFF_STAGE)

$(HANDOFF_TOP_SDC): $(HANDOFF_DIR)/sdc/$(DESIGN_TOP).func.sdc $(HANDOFF_PINS) $(FLOW_MK_DIR)/sdc_views.py
	$(SDC_VIEWS) top $< $@ --pins $(HANDOFF_PINS) --design $(DESIGN_TOP)

# Compare the built files with the copies in a folder, in a subshell that
# fails on any difference
define handoff_compare
	( status=0; for built in $(HANDOFF_COMMITTED); do \
	    committed=$(1)/$$(basename $$built); \
	    if ! test -f $$committed; then echo "handoff-compare: $$committed is missing"; status=1; \
	    elif ! diff -u $$committed $$built > $(HANDOFF_DIR)/compare.diff; then \
	        head -n 20 $(HANDOFF_DIR)/compare.diff; echo "handoff-compare: $$committed differs from the build"; status=1; \
	    else echo "handoff-compare: $$(basename $$built) equal"; fi; \
	done; exit $$status )
endef

handoff-compare: $(HANDOFF_COMMITTED)
	@$(call handoff_compare,$(HANDOFF_COMMITTED_DIR))

# The comparison must fail on a committed copy with one value changed
HANDOFF_SELFTEST_DIR := $(HANDOFF_DIR)/compare-selftest
handoff-compare-selftest: $(HANDOFF_COMMITTED)
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)
	@cp $(HANDOFF_COMMITTED) $(HANDOFF_SELFTEST_DIR)/
	@sed -i 's/-max 530 /-max 531 /' $(HANDOFF_SELFTEST_DIR)/$(notdir $(HANDOFF_TOP_SDC))
	@! cmp -s $(HANDOFF_TOP_SDC) $(HANDOFF_SELFTEST_DIR)/$(notdir $(HANDOFF_TOP_SDC))
	@! $(call handoff_compare,$(HANDOFF_SELFTEST_DIR))
	@echo "handoff-compare-selftest: PASS, the changed copy failed"

# View check: a wrapper around the block's Liberty against flat timing of
# the routed netlist, on ports of every edge and both clocks. The bound is
# half the flow's hold margin, so a view that passes cannot hide a hold
# miss that the margin was kept for.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_PORTS := cmd_valid cmd_ready rsp0_ready rsp0_valid north_fill_valid north_req_valid \
    ring_in_valid ring_out_valid
HANDOFF_CHECK_BOUND := 5
HANDOFF_FUNC_SDC := $(HANDOFF_DIR)/sdc/$(DESIGN_TOP).func.sdc

$(HANDOFF_CHECK_DIR)/flat.%.tcl: $(HANDOFF_DIR)/spef/$(DESIGN_TOP).%.spef $(HANDOFF_NETLIST) $(HANDOFF_FUNC_SDC) \
    $(FLOW_MK_DIR)/handoff_flat.tcl
	@mkdir -p $(@D)
	$(call handoff_session,flat_$*,HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$< \
	    HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_CHECK_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_FLAT_RESULT=$@,\
	    $(FLOW_MK_DIR)/handoff_flat.tcl)

# Arguments: flat corner, Liberty corner. A corner that fails leaves a
# mark, so every corner is reported before the target fails.
define handoff_wrapper
	@HANDOFF_FLAT_RESULT=$(HANDOFF_CHECK_DIR)/flat.$(1).tcl HANDOFF_CHECK_LIB=$(HANDOFF_DIR)/lib/$(DESIGN_TOP).$(2).lib \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP_SDC=$(HANDOFF_TOP_SDC) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/$(1)_$(2) \
	    HANDOFF_CHECK_BOUND=$(HANDOFF_CHECK_BOUND) $(call run_layout,$(FLOW_MK_DIR)/handoff_wrapper.tcl) \
	    > $(HANDOFF_LOG_DIR)/wrapper_$(1)_$(2).log 2>&1; status=$$?; \
	    grep '^handoff: ' $(HANDOFF_LOG_DIR)/wrapper_$(1)_$(2).log | sed 's/^handoff: /  /'; \
	    grep -q '^handoff: PASS' $(HANDOFF_LOG_DIR)/wrapper_$(1)_$(2).log && test $$status -eq 0 \
	    || { grep -q '^handoff: FAIL' $(HANDOFF_LOG_DIR)/wrapper_$(1)_$(2).log || tail -n 20 $(HANDOFF_LOG_DIR)/wrapper_$(1)_$(2).log; \
	    echo $(1)_$(2) >> $(HANDOFF_CHECK_DIR)/failed; }

endef

handoff-view-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/flat.$(corner).tcl) $(HANDOFF_LIBS) $(HANDOFF_TOP_SDC)
	@rm -f $(HANDOFF_CHECK_DIR)/failed
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_wrapper,$(corner),$(corner)))
	@test ! -f $(HANDOFF_CHECK_DIR)/failed || { echo "handoff-view-check: FAIL at $$(cat $(HANDOFF_CHECK_DIR)/failed)"; exit 1; }
	@echo "handoff-view-check: passed at $(HANDOFF_CORNERS)"

# The check must fail on a view of the wrong corner: FF timing against the
# SS view, which must end in the check's own verdict, not in an error
handoff-view-check-selftest: $(HANDOFF_CHECK_DIR)/flat.ff.tcl $(HANDOFF_DIR)/lib/$(DESIGN_TOP).ss.lib $(HANDOFF_TOP_SDC)
	@rm -f $(HANDOFF_CHECK_DIR)/failed
	$(call handoff_wrapper,ff,ss)
	@test -f $(HANDOFF_CHECK_DIR)/failed && grep -q '^handoff: FAIL' $(HANDOFF_LOG_DIR)/wrapper_ff_ss.log
	@rm -f $(HANDOFF_CHECK_DIR)/failed
	@echo "handoff-view-check-selftest: PASS, FF timing against the SS view failed"
