# base layers of a metal and via change against release 1.2
MASK_DIR := build/masks
MASK_DIGESTS := eco/release_1.2.digests
MASK_TOP_GDS ?= build/pmr_top/final.gds
MASK_TAP_GDS ?= build/pmr_tap/final.gds
MASK_CPUS ?= 14
MASK_PYTHON = taskset -c $(MASK_CPUS) $(PYTHON)

.PHONY: base-digests base-check base-check-fails

# $(call mask_expect,NAME,STATUS,PATTERN,COMMAND) passes only when COMMAND exits with
# STATUS and prints PATTERN, so that a check that cannot run does not count as failing.
mask_expect = { $(4) > $(MASK_DIR)/$(1).log 2>&1; result=$$?; cat $(MASK_DIR)/$(1).log; \
	if [ $$result = $(2) ] && grep -q -- '$(3)' $(MASK_DIR)/$(1).log; then \
	    echo "$(1): exit $$result with '$(3)', as it must"; \
	else \
	    echo "$(1): exit $$result, expected $(2) with '$(3)'" >&2; status=1; \
	fi; };

# The committed digests were written from release 1.2's GDS of both levels. The
# generated file must not be edited by hand.
MASK_SOURCE ?= $(MASK_TOP_GDS) and $(MASK_TAP_GDS)

base-digests:
	$(MASK_PYTHON) scripts/gds_digests.py $(MASK_TOP_GDS) $(MASK_TAP_GDS) -o $(MASK_DIGESTS) --source "$(MASK_SOURCE)"

# The partition is not touched by the change, so its whole file must be equal too.
base-check:
	$(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_top=$(MASK_TOP_GDS) pmr_tap=$(MASK_TAP_GDS) --whole pmr_tap

# A standard cell moved by one grid step must fail the top's check. A partition with
# its dates set to another time has equal shapes and must fail on its whole file.
base-check-fails:
	@mkdir -p $(MASK_DIR); status=0; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TOP_GDS) $(MASK_DIR)/top_moved.gds --move || exit 1; \
	cp $(MASK_TAP_GDS) $(MASK_DIR)/tap_dated.gds && $(PYTHON) scripts/gds_stamp.py --time 0 $(MASK_DIR)/tap_dated.gds || exit 1; \
	$(call mask_expect,base-check-moved,1,differs: pmr_top placements,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_top=$(MASK_DIR)/top_moved.gds) \
	$(call mask_expect,base-check-dated,1,differs: whole file,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_tap=$(MASK_DIR)/tap_dated.gds --whole pmr_tap) \
	exit $$status
