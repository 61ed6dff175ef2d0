# Port traces of the bench runs on release 1.0's RTL and on rtl/, and their comparison

TRACE_DIR := $(BUILD)/traces
TRACE_RELEASE := 720965e
TRACE_JOBS := 3
TRACE_NEGATIVE_RUN := test=workload
TRACE_SCRIPT := python3 tests/traces/port_trace.py

.PHONY: trace-compare trace-release-tree trace-record-release trace-record-current trace-check trace-negative

# release RTL, models and file list, taken from git so that a fresh clone can build them
trace-release-tree:
	rm -rf $(TRACE_DIR)/release_tree
	mkdir -p $(TRACE_DIR)/release_tree
	git archive $(TRACE_RELEASE) rtl models design.json | tar -x -C $(TRACE_DIR)/release_tree

trace-record-release: trace-release-tree
	$(TRACE_SCRIPT) record --tree $(TRACE_DIR)/release_tree --out $(TRACE_DIR)/1.0 --jobs $(TRACE_JOBS) \
	  --origin 'of release 1.0, commit $(TRACE_RELEASE)'

trace-record-current:
	$(TRACE_SCRIPT) record --tree . --out $(TRACE_DIR)/1.1 --jobs $(TRACE_JOBS)

# Only the runs whose one reset is the power-up's are compared. Since release 1.4 each reset acts
# at the first edge after its pin falls, and release 1.0's RTL fails the other runs under the
# port checkers, which hold the reset window from the second edge.
TRACE_RUNS := test=workload test=passes,seed=2 test=backpressure,seed=3 test=arith,seed=4 test=passes,seed=11

# comparison and negative cases on the recorded traces
trace-check:
	$(TRACE_SCRIPT) compare --base $(TRACE_DIR)/1.0 --new $(TRACE_DIR)/1.1 --runs $(TRACE_RUNS)

trace-negative:
	$(TRACE_SCRIPT) negative --base $(TRACE_DIR)/1.0 --new $(TRACE_DIR)/1.1 \
	  --run $(TRACE_NEGATIVE_RUN) --work $(TRACE_DIR)/negative

# The recordings run one after the other to keep within TRACE_JOBS threads. The negative
# cases run even when the comparison fails, and either failing fails the target.
trace-compare:
	$(MAKE) --no-print-directory trace-record-release
	$(MAKE) --no-print-directory trace-record-current
	status=0; \
	$(MAKE) --no-print-directory trace-check || status=1; \
	$(MAKE) --no-print-directory trace-negative || status=1; \
	exit $$status
