QUEUE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
QUEUE_DIR ?= $(QUEUE_ROOT)/build/queue
QUEUE_SEARCH = python3 $(QUEUE_ROOT)/scripts/queue_occupancy.py

.PHONY: queue-occupancy queue-occupancy-bad queue-occupancy-lanes3

# two lanes, the built configuration, at every D and with writes that change D, against QUEUE_DEPTH of rtl/lane.sv
queue-occupancy:
	mkdir -p $(QUEUE_DIR)
	$(QUEUE_SEARCH) --lanes 2 > $(QUEUE_DIR)/occupancy.log; status=$$?; \
	  grep -E '^(PASS|FAIL) |^queue occupancy' $(QUEUE_DIR)/occupancy.log; test $$status -eq 0

# the two entries of 509c36a must fail, with lane 1 holding three results at D = 16
queue-occupancy-bad:
	mkdir -p $(QUEUE_DIR)
	{ $(QUEUE_SEARCH) --lanes 2 --depth 2 > $(QUEUE_DIR)/occupancy_bad.log; test $$? -eq 1; } \
	  && grep '^FAIL lanes 2, D 16: lane 1 holds 3 results' $(QUEUE_DIR)/occupancy_bad.log

# Listed miss: three lanes at D = 16 overflow any depth (run queue-1), so this target fails.
queue-occupancy-lanes3:
	mkdir -p $(QUEUE_DIR)
	$(QUEUE_SEARCH) --lanes 3 > $(QUEUE_DIR)/occupancy_lanes3.log; status=$$?; \
	  grep -E '^(PASS|FAIL) |^queue occupancy' $(QUEUE_DIR)/occupancy_lanes3.log; test $$status -eq 0
