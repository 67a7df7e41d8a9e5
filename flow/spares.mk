# spare groups of both levels, on the routed databases unless SPARE_TAP_ODB and
# SPARE_TOP_ODB name others
SPARE_DIR ?= $(CURDIR)/build/spare_check
SPARE_TAP_ODB ?= $(TAP_RESULTS)/6_final.odb
SPARE_TOP_ODB ?= $(CURDIR)/build/pmr_top/final.odb
SPARE_CPUS ?= 10-11
SPARE_OPENROAD = taskset -c $(SPARE_CPUS) openroad -exit -no_init -threads 1

.PHONY: spare-check spare-check-broken

# $(call spare_check,LEVEL,DATABASE,LOG)
spare_check = { test -f $(2) || { echo "spare-check: no database $(2)" >&2; false; }; } && \
	{ CHECK_ODB=$(2) $(SPARE_OPENROAD) -log $(3) scripts/check_spares.tcl > /dev/null; result=$$?; \
	  grep -h '^group [0-9]*: [1-9]\|^spares\|^FAIL\|^check_spares' $(3); test $$result = 0; }

spare-check:
	@mkdir -p $(SPARE_DIR); status=0; \
	$(call spare_check,pmr_tap,$(SPARE_TAP_ODB),$(SPARE_DIR)/pmr_tap.log) || status=1; \
	$(call spare_check,pmr_top,$(SPARE_TOP_ODB),$(SPARE_DIR)/pmr_top.log) || status=1; \
	test $$status = 0 && echo "spare-check: both levels as specified" || echo "spare-check: a level misses" >&2; \
	exit $$status

# The check must fail on a copy of each level's database with one group removed, the
# one nearest the middle of the die unless SPARE_GROUP names another.
# $(call spare_broken,LEVEL,DATABASE)
spare_broken = test -f $(2) || { echo "spare-check-broken: no database $(2)" >&2; exit 1; }; \
	SPARE_FROM=$(2) SPARE_TO=$(SPARE_DIR)/$(1)_broken.odb $(SPARE_OPENROAD) \
	    -log $(SPARE_DIR)/$(1)_remove.log scripts/remove_spare_group.tcl > /dev/null || exit 1; \
	grep -h '^remove_spare_group' $(SPARE_DIR)/$(1)_remove.log; \
	if $(call spare_check,$(1),$(SPARE_DIR)/$(1)_broken.odb,$(SPARE_DIR)/$(1)_broken.log); then \
	    echo "spare-check-broken: $(1): the check passed on a copy with a group removed" >&2; status=1; \
	else \
	    echo "spare-check-broken: $(1): the check failed, as it must"; \
	fi;

# A used spare must have every input driven: the check must also fail, on that cause
# alone, on a copy where a free nand of the same group is put to use with one input open.
# $(call spare_open,LEVEL,DATABASE)
spare_open = SPARE_FROM=$(2) SPARE_TO=$(SPARE_DIR)/$(1)_open.odb $(SPARE_OPENROAD) \
	    -log $(SPARE_DIR)/$(1)_open_input.log scripts/open_spare_input.tcl > /dev/null || exit 1; \
	grep -h '^open_spare_input' $(SPARE_DIR)/$(1)_open_input.log; \
	if $(call spare_check,$(1),$(SPARE_DIR)/$(1)_open.odb,$(SPARE_DIR)/$(1)_open.log); then \
	    echo "spare-check-broken: $(1): the check passed on a copy with a used spare's input open" >&2; status=1; \
	elif [ "$$(grep -c '^FAIL' $(SPARE_DIR)/$(1)_open.log)" != 1 ] || \
	    ! grep -q '^FAIL group [0-9]*: used spare spare_[0-9]*_nand[0-9]* has input B open$$' $(SPARE_DIR)/$(1)_open.log; then \
	    echo "spare-check-broken: $(1): the check failed on another cause than the open input" >&2; status=1; \
	else \
	    echo "spare-check-broken: $(1): the check failed on the open input, as it must"; \
	fi;

spare-check-broken:
	@mkdir -p $(SPARE_DIR); status=0; \
	$(call spare_broken,pmr_tap,$(SPARE_TAP_ODB)) \
	$(call spare_broken,pmr_top,$(SPARE_TOP_ODB)) \
	$(call spare_open,pmr_tap,$(SPARE_TAP_ODB)) \
	$(call spare_open,pmr_top,$(SPARE_TOP_ODB)) \
	exit $$status
