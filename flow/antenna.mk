# The kit's antenna deck counts a gate as protected when any metal joins it to a diode,
# which passes the top's nets into the partitions, where the diode stands on the other
# side of the abstract. This copy of the deck counts every gate as unprotected, so it
# reads the raw ratio of each net. Each level's GDS is checked on its own.
ANTENNA_DIR := $(CURDIR)/build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CPUS ?= 13-14
ANTENNA_ALLOWANCE ?= 1.1

.PHONY: antenna-strict

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "antenna-strict: the deck did not take the four edits" >&2; rm $@; exit 1; }

$(ANTENNA_DIR)/%.lyrdb: $(ANTENNA_DIR)/strict.drc
	@test -f $(GDS_$*) || { echo "antenna-strict: no GDS $(GDS_$*)" >&2; exit 1; }
	rm -f $@
	taskset -c $(ANTENNA_CPUS) klayout -b -r $< -rd input=$(GDS_$*) -rd topcell=$* -rd report=$@ -rd threads=1 \
	    > $(ANTENNA_DIR)/$*.log 2>&1
	@test -s $@ || { echo "antenna-strict: $* wrote no report" >&2; exit 1; }

GDS_pmr_tap = $(CURDIR)/build/pmr_tap/final.gds
GDS_pmr_top = $(CURDIR)/build/pmr_top/final.gds

antenna-strict:
	@status=0; \
	rm -f $(ANTENNA_DIR)/pmr_tap.lyrdb $(ANTENNA_DIR)/pmr_top.lyrdb; \
	$(MAKE) --no-print-directory -j 2 $(ANTENNA_DIR)/pmr_tap.lyrdb $(ANTENNA_DIR)/pmr_top.lyrdb || status=1; \
	python3 scripts/antenna_report.py --allowance $(ANTENNA_ALLOWANCE) $(ANTENNA_DIR)/pmr_tap.lyrdb $(ANTENNA_DIR)/pmr_top.lyrdb \
	    || status=1; \
	exit $$status
