# ECO of the frozen design

ECO_DIR := eco
ECO_SOURCE := build/eco/source
ECO_DESIGN := build/eco/design.json
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

# The sign-off configuration, the design description and every file they
# name for the design and bench checks
ECO_COPIED := design.json rtl tb doc tests models constraints flow signoff

.PHONY: eco-source eco-bench-quick eco-model-selftest

# Copy the frozen sources and apply every patch of the ECO to the copy.
# Fuzz is refused, so a patch that no longer matches fails instead of
# landing in the wrong place.
eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_DIR)"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
	        || { echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	done
	@if find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "eco: rejected hunks in $(ECO_SOURCE)"; exit 1; fi
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"
	python3 $(ECO_DIR)/design_json.py $(ECO_SOURCE)/design.json $(ECO_DESIGN) --prefix $(ECO_SOURCE)

# Design and bench checks of the ECO's sign-off configuration, which judges
# the patched copy
ECO_BENCH_JOBS ?= 8

eco-bench-quick: eco-source
	signoff run signoff/lynden_tae_eco.toml --only lock,design,bench -j $(ECO_BENCH_JOBS) --out build/signoff/eco-bench-quick

# Reference model self-test on the patched copy
eco-model-selftest: eco-source
	python3 -m unittest discover -s $(ECO_SOURCE)/tb/model -p 'test_*.py'
