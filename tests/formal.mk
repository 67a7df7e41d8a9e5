# proofs that surviving mutants change no port, each set beside edits that the same proof must reject

PYTHON ?= python3
FORMAL_DIR ?= build/formal
FORMAL_CPUS ?= 13
FORMAL_PIN = taskset -c $(FORMAL_CPUS)
FORMAL_SECONDS ?= 900
FORMAL_PROOFS := profile_clear_zero profile_forward_compare profile_readout_term estimator_requests tap_records \
                 loop_run_reset
FORMAL_REJECTED := profile_clear_zero_free profile_clear_ok profile_forward_dropped profile_readout_term_free \
                   estimator_requests_every_cycle tap_records_unheld loop_run_reset_free

.PHONY: formal

formal:
	@status=0; \
	for case in $(FORMAL_PROOFS) $(FORMAL_REJECTED); do \
	    $(FORMAL_PIN) $(PYTHON) tests/formal/prove.py $$case --out $(FORMAL_DIR) --seconds $(FORMAL_SECONDS) \
	        || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "formal: PASS"; else echo "formal: FAIL"; fi; \
	exit $$status
