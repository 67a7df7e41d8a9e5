# scan shift through every chain of the partition and of the top, on the gate netlists
# written from the routed databases (or the placed ones, given as SCAN_TAP_ODB and SCAN_TOP_ODB)
SCAN_DIR ?= $(CURDIR)/build/scan_sim
SCAN_TAP_ODB ?= $(CURDIR)/build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/6_final.odb
SCAN_TOP_ODB ?= $(CURDIR)/build/pmr_top/final.odb
SCAN_SIMULATOR ?= icarus
SCAN_CPUS ?= 13-14
SCAN_THREADS ?= 2
SCAN_RUN = taskset -c $(SCAN_CPUS) $(PYTHON) scripts/scan_chains.py --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-tap scan-sim-top scan-trace

scan-sim: scan-sim-tap scan-sim-top

scan-sim-tap:
	$(SCAN_RUN) --level pmr_tap --odb $(SCAN_TAP_ODB) --work $(SCAN_DIR)/pmr_tap

# the top simulates the partition's own netlist inside each of its four instances
scan-sim-top: scan-sim-tap
	$(SCAN_RUN) --level pmr_top --odb $(SCAN_TOP_ODB) --partition $(SCAN_DIR)/pmr_tap/pmr_tap.v \
	    --work $(SCAN_DIR)/pmr_top

# chain lengths and structure only, without simulation
scan-trace:
	$(SCAN_RUN) --level pmr_tap --odb $(SCAN_TAP_ODB) --work $(SCAN_DIR)/pmr_tap --trace-only
	$(SCAN_RUN) --level pmr_top --odb $(SCAN_TOP_ODB) --partition $(SCAN_DIR)/pmr_tap/pmr_tap.v \
	    --work $(SCAN_DIR)/pmr_top --trace-only
