# Version 0x02: STATUS bit 5 (EVENT_PENDING), made by metal and vias alone on release
# 1.2's top. The RTL, model and bench changes are patches applied to a copy, so that
# rtl/ and the flow still rebuild release 1.2.

V02_DIR := build/v02
V02_PATCHES := eco/rtl.patch eco/design.patch $(wildcard eco/model.patch eco/bench.patch)
V02_SOURCES := $(wildcard rtl/*.sv rtl/kit/ihp/*.sv tb/*.sv model/*.py) tests/gen_cases.py design.json

.PHONY: eco-src

eco-src: $(V02_DIR)/source.done

# the vectors come from the patched model, since the committed ones expect version 0x01
$(V02_DIR)/source.done: $(V02_SOURCES) $(V02_PATCHES) eco/eco.mk
	rm -rf $(V02_DIR)/rtl $(V02_DIR)/tb $(V02_DIR)/model $(V02_DIR)/tests $(V02_DIR)/design.json $@
	mkdir -p $(V02_DIR)/rtl/kit $(V02_DIR)/tests
	cp -r rtl/*.sv $(V02_DIR)/rtl/
	cp -r rtl/kit/ihp $(V02_DIR)/rtl/kit/
	cp -r tb model design.json $(V02_DIR)/
	cp tests/gen_cases.py $(V02_DIR)/tests/
	rm -rf $(V02_DIR)/model/__pycache__
	for patch in $(V02_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(V02_DIR) < $$patch || exit 1; \
	done
	mkdir -p $(V02_DIR)/tests/cases
	$(PYTHON) $(V02_DIR)/tests/gen_cases.py > $(V02_DIR)/cases.log
	touch $@
