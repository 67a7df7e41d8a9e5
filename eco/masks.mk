# base layers of a metal and via change against release 1.2
MASK_DIR := build/masks
MASK_DIGESTS := eco/release_1.2.digests
MASK_TOP_GDS ?= build/pmr_top/final.gds
MASK_TAP_GDS ?= build/pmr_tap/final.gds
MASK_CPUS ?= 14
MASK_PYTHON = taskset -c $(MASK_CPUS) $(PYTHON)

.PHONY: base-digests

# The committed digests were written from release 1.2's GDS of both levels. The
# generated file must not be edited by hand.
MASK_SOURCE ?= $(MASK_TOP_GDS) and $(MASK_TAP_GDS)

base-digests:
	$(MASK_PYTHON) scripts/gds_digests.py $(MASK_TOP_GDS) $(MASK_TAP_GDS) -o $(MASK_DIGESTS) --source "$(MASK_SOURCE)"
