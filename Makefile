# Lynden-TAE build

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include model/model.mk
include eco/eco.mk
include flow/eco_layout.mk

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
	@echo "make signoff     the whole layout, sign-off run and own checks"
	@echo "make checks      own checks of the routed design"
	@echo "make model       Murphi models (outside CI)"
	@echo "make eco-bench-quick  design and bench checks on the patched ECO sources"
	@echo "make eco-layout  the ECO database from the signed-off layout, in build/eco/flow"
	@echo "make eco-equivalence  ECO netlist against the patched RTL"

# Bench on the RTL, its coverage, mutants and the lock, as sign-off judges them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_DIR)/bench

# Quick bench without coverage or mutants, while working
bench-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench-quick

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/9_place.def --out $(SIGNOFF_DIR)/early

# Reference model self-test
model-selftest:
	python3 -m unittest discover -s tb/model -p 'test_*.py'

ci: bench model-selftest eco-bench-quick eco-model-selftest check-floorplan-selftest place check-floorplan equivalence early
	@echo "ci: all steps passed"

# The whole layout, the whole sign-off run and the project's own checks.
# Four cores keep the sign-off run within the machine's memory.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_DIR)/lynden_tae
	$(MAKE) --no-print-directory checks
