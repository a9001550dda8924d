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
