# Lynden-TAE build

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include model/model.mk
include eco/eco.mk
include flow/eco_layout.mk
include eco2/eco2.mk
include tools/mutant_proofs.mk

SIGNOFF_CONFIG := signoff/lynden_tae.toml
SIGNOFF_DIR := build/signoff

.PHONY: help ci bench bench-quick early model-selftest signoff

help:
	@echo "make ci          what continuous integration runs"
	@echo "make bench       bench, coverage, mutants and lock through sign-off"
	@echo "make place       synthesis and layout through legal placement"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make gds         the whole layout to GDS"
	@echo "make signoff     every level to GDS with hand-off views, own checks and sign-off"
	@echo "make handoff     hand-off views of the signed-off layout"
	@echo "make checks      own checks of the routed design"
	@echo "make model       Murphi models (outside CI)"
	@echo "make crossing-sim  status crossing takes under short source resets"
	@echo "make eco-bench-quick  design and bench checks on the patched ECO sources"
	@echo "make eco-layout  the ECO database from the signed-off layout, in build/eco/flow"
	@echo "make eco-equivalence  ECO netlist against the patched RTL"
	@echo "make eco-handoff hand-off views of the ECO layout"
	@echo "make eco2-layout the opcode 11 change on spare gates, in build/eco2/flow"
	@echo "make eco2-checks own checks of the opcode 11 layout, spare census and mask list"
	@echo "make mutant-proofs  surviving mutants proved equal to the frozen RTL"
	@echo "make mutant-proofs-selftest  a caught mutant shown different by the same proof"

# Bench on the RTL, its coverage, mutants and the lock, as sign-off judges them
BENCH_JOBS ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(SIGNOFF_DIR)/bench

# Quick bench without coverage or mutants, while working
bench-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench-quick

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/9_place.def --out $(SIGNOFF_DIR)/early

# Reference model self-test
model-selftest:
	python3 -m unittest discover -s tb/model -p 'test_*.py'

# Independent steps side by side, within 15 cores. The function checks
# take 6. The layout keeps its 8 threads, so that its results repeat, and
# the early checks, which time the placed design on one thread, run beside
# the floorplan check, the equivalence proof and the ECO's checks. Each
# step prints its time.
CI_BENCH_JOBS := 6
ci_step = t0=$$(date +%s) && $(MAKE) --no-print-directory -j1 $(1) $(2) && echo "ci: $(1) took $$(($$(date +%s) - t0)) s"

.PHONY: ci-function ci-layout ci-early ci-placed

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=line ci-function ci-layout
	@echo "ci: all steps passed"

ci-function:
	@$(call ci_step,bench,BENCH_JOBS=$(CI_BENCH_JOBS))
	@$(call ci_step,model-selftest)
	@$(call ci_step,crossing-sim)
	@$(call ci_step,crossing-sim-selftest)

ci-layout:
	@$(call ci_step,check-floorplan-selftest)
	@$(call ci_step,place)
	$(MAKE) --no-print-directory -j2 --output-sync=line ci-early ci-placed

ci-early:
	@$(call ci_step,early)

ci-placed:
	@$(call ci_step,check-floorplan)
	@$(call ci_step,spare-census,DEF=$(FLOW_DIR)/9_place.def)
	@$(call ci_step,spare-census-selftest)
	@$(call ci_step,hold-report-selftest)
	@$(call ci_step,equivalence)
	@$(call ci_step,check-scan-order)
	@$(call ci_step,eco-bench-quick,ECO_BENCH_JOBS=4)
	@$(call ci_step,eco-model-selftest)
	@$(call ci_step,eco2-bench-quick,ECO2_BENCH_JOBS=4)
	@$(call ci_step,eco2-model-selftest)
	@$(call ci_step,ci-levels-early)

# Early checks of the two change levels on their synthesized netlists, side
# by side once both are synthesized
.PHONY: ci-levels-early early-eco early-eco2

ci-levels-early:
	$(MAKE) --no-print-directory eco2-source
	$(MAKE) --no-print-directory -j2 --output-sync=line eco-synth eco2-synth
	$(MAKE) --no-print-directory -j2 --output-sync=line early-eco early-eco2

early-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) --early $(ECO_SYNTH_NETLIST) --out $(SIGNOFF_DIR)/eco-early

early-eco2:
	signoff run $(ECO2_CONFIG) --early $(ECO2_SYNTH_NETLIST) --out $(SIGNOFF_DIR)/eco2-early

# Every level: the signed-off layout, its ECO and the opcode 11 change,
# each to GDS with its hand-off views, own checks and a whole sign-off run.
# The runs follow each other. SIGNOFF_JOBS sets the checks run side by
# side; the block's run held about 10 GB of memory with four.
# SIGNOFF_FLAGS= gives plain runs instead of the release bars.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 4
SIGNOFF_ECO_CONFIG := signoff/lynden_tae_eco.toml

.PHONY: signoff-block signoff-eco signoff-eco2

signoff: signoff-block signoff-eco signoff-eco2
	@echo "signoff: every level run"

signoff-block: gds
	$(MAKE) --no-print-directory handoff handoff-view-check handoff-compare
	$(MAKE) --no-print-directory checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lynden_tae

signoff-eco: gds
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-layout eco-equivalence eco-handoff eco-checks
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lynden_tae-eco

# The opcode 11 level starts from the ECO's routed layout, so the ECO is
# built first
signoff-eco2: gds
	$(MAKE) --no-print-directory eco2-source
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco2-layout eco2-equivalence eco2-handoff eco2-net-proofs eco2-checks
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lynden_tae-eco2
