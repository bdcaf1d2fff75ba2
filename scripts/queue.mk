QUEUE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
QUEUE_DIR ?= $(QUEUE_ROOT)/build/queue
QUEUE_JOBS ?= 4
QUEUE_SEARCH = python3 $(QUEUE_ROOT)/scripts/queue_occupancy.py --jobs $(QUEUE_JOBS)

.PHONY: queue-occupancy queue-occupancy-bad

# two and three lanes, at every D and with writes that change D, against QUEUE_DEPTH of rtl/lane.sv
queue-occupancy:
	mkdir -p $(QUEUE_DIR)
	$(QUEUE_SEARCH) --lanes 2 3 > $(QUEUE_DIR)/occupancy.log; status=$$?; \
	  grep -E '^(PASS|FAIL) |^queue occupancy' $(QUEUE_DIR)/occupancy.log; test $$status -eq 0

# the two entries of 509c36a must fail with lane 1 holding three results at D = 16, and three lanes
# without pairs must fail with lane 2 holding five
queue-occupancy-bad:
	mkdir -p $(QUEUE_DIR)
	{ $(QUEUE_SEARCH) --lanes 2 --depth 2 > $(QUEUE_DIR)/occupancy_bad.log; test $$? -eq 1; } \
	  && grep '^FAIL lanes 2, D 16: lane 1 holds 3 results' $(QUEUE_DIR)/occupancy_bad.log
	{ $(QUEUE_SEARCH) --lanes 3 --no-pairs --decimation 16 > $(QUEUE_DIR)/occupancy_no_pairs.log; test $$? -eq 1; } \
	  && grep '^FAIL lanes 3 without pairs, D 16: lane 2 holds 5 results' $(QUEUE_DIR)/occupancy_no_pairs.log
