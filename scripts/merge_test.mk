# Merge path test

MERGE_DIR ?= build/merge_faults
MERGE_JOBS ?= 4

.PHONY: merge-faults merge-faults-selftest

# Plant each stuck bit and slow merge in a copy of the banks, and let one BIST run find it
merge-faults:
	python3 scripts/merge_faults.py --out $(MERGE_DIR)/campaign --jobs $(MERGE_JOBS)

# With the merge compare blinded in a copy of mbist, the faults that only the merge pass finds must be reported
merge-faults-selftest:
	@mkdir -p $(MERGE_DIR)
	@if python3 scripts/merge_faults.py --out $(MERGE_DIR)/selftest --jobs $(MERGE_JOBS) --selftest \
	        --only 'ts\.(rd_merge|keep_write)\[13\]|surf\.(carry\[3\]|rd_pick\[9\])|delay1' > $(MERGE_DIR)/selftest.log 2>&1; then \
	    echo "merge-faults-selftest: FAILED, the campaign passed with the merge compare blinded"; exit 1; \
	elif grep -q "MERGE-FAULTS FAIL: undetected ts.keep_write\[13\]" $(MERGE_DIR)/selftest.log; then \
	    grep "MERGE-FAULTS FAIL" $(MERGE_DIR)/selftest.log | head -3; \
	    echo "merge-faults-selftest: passed, the campaign failed on the blinded merge compare"; \
	else \
	    tail -5 $(MERGE_DIR)/selftest.log; \
	    echo "merge-faults-selftest: FAILED, no undetected fault reported, log in $(MERGE_DIR)/selftest.log"; exit 1; \
	fi
