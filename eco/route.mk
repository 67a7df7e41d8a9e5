# Routing of a metal-only patch on release 1.2's top. V02_LAYOUT_DIR holds the patched
# database and its DEF (patched.odb, patched.def) and the names of the nets whose
# connections the patch changed (changed_nets.txt). Those nets alone are routed again,
# and every other wire stays as released. The changed nets' old wires may be left in
# the patched files, since both sessions take them out.

V02_LAYOUT_DIR ?= build/v02/layout
V02_RELEASE_ODB ?= $(TOP_RESULT_DIR)/final.odb
V02_RELEASE_DEF ?= $(TOP_FINAL_DIR)/final.def
V02_REPEAT_DIR ?= $(V02_LAYOUT_DIR)/repeat

V02_LAYOUT = $(abspath $(V02_LAYOUT_DIR))
V02_OPENROAD = V02_LAYOUT_DIR=$(V02_LAYOUT) $(ECO_PIN) openroad -exit -no_init -threads $(ECO_THREADS)
V02_OUTPUTS := scratch.def routed.def final.odb final.def final.v final.gds klayout.lyt congestion.rpt drc.rpt \
	antennas.rpt held_check.rpt changes.rpt release.facts final.facts route_summary.txt held_check.txt summary.txt \
	held_check.log route.log install.log finish.log facts_release.log facts_final.log gds.log started

.PHONY: v02-layout v02-layout-repeat v02-repeat-check v02-held-check-broken v02-compare-broken

v02-layout:
	@for file in patched.def patched.odb changed_nets.txt; do \
	    test -f $(V02_LAYOUT)/$$file || { echo "v02-layout: no $(V02_LAYOUT)/$$file" >&2; exit 1; }; \
	done
	@for file in $(V02_RELEASE_ODB) $(V02_RELEASE_DEF) $(TAP_LEF) $(TOP_TAP_GDS); do \
	    test -f $$file || { echo "v02-layout: no $$file" >&2; exit 1; }; \
	done
	cd $(V02_LAYOUT) && rm -f $(V02_OUTPUTS)
	date +%s > $(V02_LAYOUT)/started

	V02_ROUTE_STEP=held-check V02_HELD_REPORT=$(V02_LAYOUT)/held_check.rpt V02_HELD_SUMMARY=$(V02_LAYOUT)/held_check.txt \
	    $(V02_OPENROAD) -log $(V02_LAYOUT)/held_check.log eco/route_changed.tcl > /dev/null
	V02_ROUTE_STEP=route $(V02_OPENROAD) -log $(V02_LAYOUT)/route.log eco/route_changed.tcl > /dev/null
	$(ECO_PIN) $(PYTHON) eco/splice_routes.py $(V02_LAYOUT)/patched.def $(V02_LAYOUT)/scratch.def $(V02_LAYOUT)/changed_nets.txt \
	    $(V02_LAYOUT)/routed.def
	V02_ROUTE_STEP=install $(V02_OPENROAD) -log $(V02_LAYOUT)/install.log eco/route_changed.tcl > /dev/null

# views and stream as the top's own
	TOP_RESULT_DIR=$(V02_LAYOUT) TOP_FINAL_DIR=$(V02_LAYOUT) $(V02_OPENROAD) -log $(V02_LAYOUT)/finish.log \
	    flow/pmr_top/finish.tcl > /dev/null
	$(ECO_PIN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(V02_LAYOUT)/klayout.lyt --lef-files $(TOP_GDS_LEFS) \
	    --reference-dir $(V02_LAYOUT) --map-files $(TOP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' $(ECO_PIN) klayout -zz -rd design_name=$(TOP_NAME) \
	    -rd in_def=$(V02_LAYOUT)/final.def -rd in_files="$(TOP_GDS_FILES) $(TOP_TAP_GDS)" \
	    -rd seal_file= -rd out_file=$(V02_LAYOUT)/final.gds \
	    -rd tech_file=$(V02_LAYOUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(V02_LAYOUT)/gds.log 2>&1
	! grep -q "^\[ERROR\]" $(V02_LAYOUT)/gds.log
	$(ECO_PIN) $(PYTHON) scripts/gds_stamp.py $(V02_LAYOUT)/final.gds

# comparison with release 1.2
	V02_ROUTE_STEP=facts V02_FACTS_ODB=$(V02_RELEASE_ODB) V02_FACTS_OUT=$(V02_LAYOUT)/release.facts \
	    $(V02_OPENROAD) -log $(V02_LAYOUT)/facts_release.log eco/route_changed.tcl > /dev/null
	V02_ROUTE_STEP=facts V02_FACTS_ODB=$(V02_LAYOUT)/final.odb V02_FACTS_OUT=$(V02_LAYOUT)/final.facts \
	    $(V02_OPENROAD) -log $(V02_LAYOUT)/facts_final.log eco/route_changed.tcl > /dev/null
	$(ECO_PIN) $(PYTHON) eco/compare_release.py --release-def $(V02_RELEASE_DEF) --final-def $(V02_LAYOUT)/final.def \
	    --routed-def $(V02_LAYOUT)/routed.def --release-facts $(V02_LAYOUT)/release.facts \
	    --final-facts $(V02_LAYOUT)/final.facts --changed $(V02_LAYOUT)/changed_nets.txt \
	    --report $(V02_LAYOUT)/changes.rpt > /dev/null

	@cd $(V02_LAYOUT) && { \
	    cat route_summary.txt; \
	    echo "antenna_violations $$(awk '{ sum += $$2 } END { print sum + 0 }' antennas.rpt)"; \
	    echo "nets_differing $$(sed -n 's/^Nets whose wiring or connections differ from the release: //p' changes.rpt)"; \
	    echo "total_seconds $$(( $$(date +%s) - $$(cat started) ))"; \
	    echo "final_gds_sha256 $$(sha256sum final.gds | cut -d' ' -f1)"; \
	} > summary.txt && cat held_check.txt summary.txt
	@grep -q '^drc 0$$' $(V02_LAYOUT)/summary.txt || { echo "v02-layout: the router left violations, see drc.rpt" >&2; exit 1; }
	@grep -q '^antenna_violations 0$$' $(V02_LAYOUT)/summary.txt || { echo "v02-layout: antenna violations, see antennas.rpt" >&2; exit 1; }

# the stage again from copies of the same inputs, and the two streams compared
v02-layout-repeat:
	@test -f $(V02_LAYOUT)/final.gds || { echo "v02-layout-repeat: no first run in $(V02_LAYOUT)" >&2; exit 1; }
	rm -rf $(V02_REPEAT_DIR)
	mkdir -p $(V02_REPEAT_DIR)
	cp $(V02_LAYOUT)/patched.def $(V02_LAYOUT)/patched.odb $(V02_LAYOUT)/changed_nets.txt $(V02_REPEAT_DIR)/
	$(MAKE) --no-print-directory v02-layout V02_LAYOUT_DIR=$(V02_REPEAT_DIR)
	$(MAKE) --no-print-directory v02-repeat-check

# The GDS is stamped with the commit's time, so its dates are cleared for the comparison.
v02-repeat-check:
	@for file in final.def final.v final.gds; do \
	    test -f $(V02_LAYOUT)/$$file && test -f $(V02_REPEAT_DIR)/$$file \
	        || { echo "v02-repeat-check: no $$file in both runs" >&2; exit 1; }; \
	    if [ $$file = final.gds ]; then \
	        first=$$($(PYTHON) scripts/gds_digests.py --whole $(V02_LAYOUT)/$$file | cut -d' ' -f1); \
	        second=$$($(PYTHON) scripts/gds_digests.py --whole $(V02_REPEAT_DIR)/$$file | cut -d' ' -f1); \
	    else \
	        first=$$(sha256sum < $(V02_LAYOUT)/$$file | cut -d' ' -f1); \
	        second=$$(sha256sum < $(V02_REPEAT_DIR)/$$file | cut -d' ' -f1); \
	    fi; \
	    echo "$$file $$first $$second"; \
	    test "$$first" = "$$second" || { echo "v02-repeat-check: $$file differs" >&2; exit 1; }; \
	done

# The held-wiring check must fail once the held boxes are drawn as they stand.
v02-held-check-broken:
	@test -f $(V02_LAYOUT)/patched.def || { echo "v02-held-check-broken: no $(V02_LAYOUT)/patched.def" >&2; exit 1; }
	@if V02_ROUTE_STEP=held-check V02_HELD_AS_DRAWN=1 V02_HELD_REPORT=$(V02_LAYOUT)/held_check_broken.rpt \
	        V02_HELD_SUMMARY=$(V02_LAYOUT)/held_check_broken.txt $(V02_OPENROAD) \
	        -log $(V02_LAYOUT)/held_check_broken.log eco/route_changed.tcl > /dev/null; then \
	    echo "v02-held-check-broken: the check passed boxes drawn as they stand" >&2; exit 1; fi
	@grep -q 'FLW-1016' $(V02_LAYOUT)/held_check_broken.log \
	    || { echo "v02-held-check-broken: the check stopped for another cause" >&2; exit 1; }
	@cat $(V02_LAYOUT)/held_check_broken.txt

# The comparison must fail on a final DEF with one held net's wire moved, and on facts
# with one cell's dont_touch turned over, and name the object each time.
v02-compare-broken:
	@for file in final.def routed.def release.facts final.facts changed_nets.txt; do \
	    test -f $(V02_LAYOUT)/$$file || { echo "v02-compare-broken: no $(V02_LAYOUT)/$$file" >&2; exit 1; }; \
	done
	@cd $(V02_LAYOUT) && awk 'FNR == NR { changed[$$1] = 1; next } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^    - / { name = $$2 } \
	    nets && !moved && /\+ ROUTED/ && !(name in changed) { \
	        match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	        $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); \
	        moved = 1; print name > "broken_net.txt" } \
	    { print }' changed_nets.txt final.def > broken.def
	@cd $(V02_LAYOUT) && awk -F'\t' -v OFS='\t' '!turned && $$1 == "inst" { $$8 = 1 - $$8; turned = 1; \
	    print $$2 > "broken_inst.txt" } { print }' final.facts > broken.facts
	@cd $(V02_LAYOUT) && for case in def facts; do \
	    if [ $$case = def ]; then def=broken.def; facts=final.facts; name="net $$(cat broken_net.txt)"; \
	    else def=final.def; facts=broken.facts; name="inst $$(cat broken_inst.txt)"; fi; \
	    if $(ECO_PIN) $(PYTHON) $(CURDIR)/eco/compare_release.py --release-def $(V02_RELEASE_DEF) --final-def $$def \
	            --routed-def routed.def --release-facts release.facts --final-facts $$facts \
	            --changed changed_nets.txt --report broken_$$case.rpt > /dev/null; then \
	        echo "v02-compare-broken: the comparison passed the broken $$case" >&2; exit 1; fi; \
	    grep -F "FAIL $$name " broken_$$case.rpt || { echo "v02-compare-broken: the $$case failed for another cause" >&2; exit 1; }; \
	done
	@echo "v02-compare-broken: the comparison failed on both broken copies"
