# Functional ECO

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_OUT := build/eco
ECO_CONFIG := signoff/sealane_tmu_eco.toml
ECO_CORES ?= 3

.PHONY: eco-rtl eco-tb eco-bench

eco-rtl: $(ECO_OUT)/rtl.stamp

eco-tb: $(ECO_OUT)/tb.stamp

# Copy the frozen RTL and patch the copy
$(ECO_OUT)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO_DIR)/tmu_mask_cache.patch
	rm -rf $(ECO_OUT)/rtl
	mkdir -p $(ECO_OUT)
	cp -r rtl $(ECO_OUT)/rtl
	patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch < $(ECO_DIR)/tmu_mask_cache.patch
	touch $@

# Copy the testbench and add the ECO's fill back-pressure run
$(ECO_OUT)/tb.stamp: $(wildcard tb/*) $(ECO_DIR)/tb.patch
	rm -rf $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)
	cp -r tb $(ECO_OUT)/tb
	patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch < $(ECO_DIR)/tb.patch
	touch $@

# Run every bench run on the patched RTL, each with +eco
eco-bench: eco-rtl eco-tb
	signoff run $(ECO_CONFIG) --only design,bench -j $(ECO_CORES) --out build/signoff/eco-bench
