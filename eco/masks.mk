# base layers of a metal and via change against release 1.2
MASK_DIR := build/masks
MASK_DIGESTS := eco/release_1.2.digests
MASK_TOP_GDS ?= build/pmr_top/final.gds
MASK_TAP_GDS ?= build/pmr_tap/final.gds
MASK_V02_GDS ?= build/v02/layout/final.gds
MASK_CPUS ?= 12
MASK_PYTHON = taskset -c $(MASK_CPUS) $(PYTHON)

# The test boxes lie in the keep-out in the north-east corner, where release 1.2's top
# has no Activ and no Metal3.
MASK_TEST_BOX ?= 3200,1950,3210,1952
MASK_TEST_AREA ?= 20.000

.PHONY: base-digests base-check base-check-fails mask-compare mask-compare-fails mask-compare-metal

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

# A rebuild of release 1.2 must give its GDS of both levels, the metals included, since
# the patch is drawn on that layout. The partition is not touched by the change.
base-check:
	$(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_top=$(MASK_TOP_GDS) pmr_tap=$(MASK_TAP_GDS) \
	    --whole pmr_top --whole pmr_tap

# A standard cell moved by one grid step must fail each level's check, the partition's on
# its whole file too. A partition whose dates alone were set to another time must pass,
# since the whole file is compared with its dates cleared.
base-check-fails:
	@mkdir -p $(MASK_DIR); status=0; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TOP_GDS) $(MASK_DIR)/top_moved.gds --move || exit 1; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TAP_GDS) $(MASK_DIR)/tap_moved.gds --move || exit 1; \
	cp $(MASK_TAP_GDS) $(MASK_DIR)/tap_dated.gds && $(PYTHON) scripts/gds_stamp.py --time 0 $(MASK_DIR)/tap_dated.gds || exit 1; \
	$(call mask_expect,base-check-moved,1,differs: pmr_top placements,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_top=$(MASK_DIR)/top_moved.gds) \
	$(call mask_expect,base-check-tap-moved,1,differs: whole file,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_tap=$(MASK_DIR)/tap_moved.gds --whole pmr_tap) \
	$(call mask_expect,base-check-dated,0,PASS,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_tap=$(MASK_DIR)/tap_dated.gds --whole pmr_tap) \
	exit $$status

mask-compare:
	@mkdir -p $(MASK_DIR)
	$(MASK_PYTHON) scripts/compare_masks.py $(MASK_TOP_GDS) $(MASK_V02_GDS) \
	    --report $(MASK_DIR)/v02.report --boxes $(MASK_DIR)/v02.boxes

mask-compare-fails:
	@mkdir -p $(MASK_DIR); status=0; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TOP_GDS) $(MASK_DIR)/top_moved.gds --move || exit 1; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TOP_GDS) $(MASK_DIR)/top_activ.gds --add Activ.drawing $(MASK_TEST_BOX) || exit 1; \
	$(call mask_expect,mask-compare-moved,1,pmr_top placements: differs,\
	    $(MASK_PYTHON) scripts/compare_masks.py $(MASK_TOP_GDS) $(MASK_DIR)/top_moved.gds --boxes $(MASK_DIR)/top_moved.boxes) \
	$(call mask_expect,mask-compare-activ,1,pmr_top 1/0:Activ.drawing: new,\
	    $(MASK_PYTHON) scripts/compare_masks.py $(MASK_TOP_GDS) $(MASK_DIR)/top_activ.gds --boxes $(MASK_DIR)/top_activ.boxes) \
	exit $$status

# A Metal3 box alone must pass both base checks, and be the one change listed.
mask-compare-metal:
	@mkdir -p $(MASK_DIR); status=0; \
	$(MASK_PYTHON) scripts/break_gds.py $(MASK_TOP_GDS) $(MASK_DIR)/top_metal3.gds --add Metal3.drawing $(MASK_TEST_BOX) || exit 1; \
	$(call mask_expect,base-check-metal3,0,PASS,\
	    $(MASK_PYTHON) scripts/check_base.py $(MASK_DIGESTS) pmr_top=$(MASK_DIR)/top_metal3.gds) \
	$(call mask_expect,mask-compare-metal3,0,PASS.* 1 of [0-9]* metal and via layers differ,\
	    $(MASK_PYTHON) scripts/compare_masks.py $(MASK_TOP_GDS) $(MASK_DIR)/top_metal3.gds --boxes $(MASK_DIR)/top_metal3.boxes) \
	box="($$(echo $(MASK_TEST_BOX) | awk -F, '{printf "%.3f,%.3f;%.3f,%.3f", $$1, $$2, $$3, $$4}'))"; \
	if grep -qF "30/0:Metal3.drawing $$box $(MASK_TEST_AREA)" $(MASK_DIR)/top_metal3.boxes && \
	    [ $$(wc -l < $(MASK_DIR)/top_metal3.boxes) = 1 ]; then \
	    echo "mask-compare-metal: Metal3 listed with $(MASK_TEST_AREA) um2 at $$box, the one box"; \
	else \
	    echo "mask-compare-metal: the box file is not the Metal3 box $$box of $(MASK_TEST_AREA) um2" >&2; status=1; \
	fi; \
	exit $$status
