# The take order and the queue depth, each on its scenario in the held bench: the mended RTL must pass,
# and a copy with the mend undone by a patch must fail for the fault's own reason.
.PHONY: take-order-case queue-drop-case flagged-theta-case

# $(1) case, $(2) scenario in tests/cases/release-2.1, $(3) patch that undoes the mend, $(4) line of the failure
define mend_case
	rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1)/mended/rtl $(BENCH_DIR)/$(1)/undone/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/$(1)/mended/rtl/
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/$(1)/undone/rtl/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/$(1)/undone < $(BENCH_ROOT)/tests/cases/$(3)
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors tests/cases/release-2.1/$(2).scn \
	  -o $(BENCH_DIR)/$(1)/$(2).hex
	cd $(BENCH_ROOT) && for side in mended undone; do \
	  log=$(BENCH_DIR)/$(1)/$$side.log; \
	  $(BENCH_SIM) $(addprefix $(BENCH_DIR)/$(1)/$$side/,$(BENCH_RTL)) $(BENCH_FILES) --top cpa_slice_tb \
	    +test=$(2) +vectors=$(BENCH_DIR)/$(1)/ > $$log 2>&1; \
	  if [ $$side = mended ]; then grep -q '^BENCH PASS' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; \
	  else grep -q '^BENCH FAIL' $$log && grep -q '$(4)' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; fi; \
	  echo "$(2) $$side: $$(grep -m 1 -E '^ERROR' $$log) $$(grep -m 1 '^BENCH' $$log)"; \
	done
endef

take-order-case:
	$(call mend_case,take_order_case,take_order,engine_arbiter_ring_order.patch,DAC word carrier .* expected carrier)

queue-drop-case:
	$(call mend_case,queue_drop_case,queue_drop,lane_queue_two_entries.patch,telemetry pass .* word .* expected)

# The model's telemetry theta of a flagged result, read after T + 2 as the RTL does: the RTL must pass on
# the model's vectors and fail on those of a model copy that reads it at the take.
flagged-theta-case:
	rm -rf $(BENCH_DIR)/flagged_theta_case && mkdir -p $(BENCH_DIR)/flagged_theta_case/mended $(BENCH_DIR)/flagged_theta_case/undone
	cp -r $(BENCH_ROOT)/model $(BENCH_DIR)/flagged_theta_case/undone/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/flagged_theta_case/undone < $(BENCH_ROOT)/tests/cases/model_flagged_theta_at_take.patch
	cd $(BENCH_ROOT) && for side in mended undone; do \
	  model=$(BENCH_ROOT)/model; [ $$side = undone ] && model=$(BENCH_DIR)/flagged_theta_case/undone/model; \
	  PYTHONPATH=$$model python3 -m cpa_model.vectors tests/cases/release-2.1/flagged_theta.scn \
	    -o $(BENCH_DIR)/flagged_theta_case/$$side/flagged_theta.hex || exit 1; \
	  log=$(BENCH_DIR)/flagged_theta_case/$$side.log; \
	  $(BENCH_SIM) $(BENCH_RTL) $(BENCH_FILES) --top cpa_slice_tb +test=flagged_theta \
	    +vectors=$(BENCH_DIR)/flagged_theta_case/$$side/ > $$log 2>&1; \
	  if [ $$side = mended ]; then grep -q '^BENCH PASS' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; \
	  else grep -q '^BENCH FAIL' $$log && grep -q 'telemetry pass .* word .* expected' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; fi; \
	  echo "flagged_theta $$side model: $$(grep -m 1 -E '^ERROR' $$log) $$(grep -m 1 '^BENCH' $$log)"; \
	done

# Three lanes at D = 16 under recurring strobe restarts, in the held bench set to three lanes by substitution:
# the tree's RTL must pass, and that of fb1a7c5, which drops results, must fail on the telemetry of their pass.
LANES3_DIR = $(BENCH_DIR)/lanes3_drop_case
LANES3_BENCH = $(LANES3_DIR)/cpa_slice_tb.sv
LANES3_SCENARIO ?= lanes3_restarts
LANES3_MODEL ?= $(BENCH_ROOT)/model

.PHONY: lanes3-drop-case
# $(1) the bench set to three lanes by substitution, $(2) the case that needs it
define lanes3_bench
	sed -e 's/^  localparam int LANES = 2;$$/  localparam int LANES = 3;/' \
	  -e 's/^  cpa_slice dut ($$/  cpa_slice #(.LANES(LANES)) dut (/' $(BENCH_ROOT)/tb/cpa_slice_tb.sv > $(1)
	@for line in '  localparam int LANES = 3;' '  cpa_slice #(.LANES(LANES)) dut ('; do \
	  [ "$$(grep -cxF "$$line" $(1))" = 1 ] || { echo "$(2): no line '$$line' in the bench"; exit 1; }; \
	done
endef

lanes3-drop-case:
	rm -rf $(LANES3_DIR) && mkdir -p $(LANES3_DIR)/mended/rtl $(LANES3_DIR)/fb1a7c5
	$(call lanes3_bench,$(LANES3_BENCH),lanes3-drop-case)
	cp $(BENCH_BAD_RTL)/*.sv $(LANES3_DIR)/mended/rtl/
	git -C $(BENCH_ROOT) archive fb1a7c5 rtl | tar -x -C $(LANES3_DIR)/fb1a7c5
	cd $(BENCH_ROOT) && PYTHONPATH=$(LANES3_MODEL) python3 -m cpa_model.vectors \
	  tests/cases/release-2.2/$(LANES3_SCENARIO).scn -o $(LANES3_DIR)/$(LANES3_SCENARIO).hex 2> $(LANES3_DIR)/model.log \
	  || { cat $(LANES3_DIR)/model.log; exit 1; }
	@! grep 'drops the result' $(LANES3_DIR)/model.log || { echo "lanes3-drop-case: the model drops results"; exit 1; }
	cd $(BENCH_ROOT) && status=0 && for side in mended fb1a7c5; do \
	  log=$(LANES3_DIR)/$$side.log; \
	  $(BENCH_SIM) $(addprefix $(LANES3_DIR)/$$side/,$(BENCH_RTL)) $(LANES3_BENCH) $(filter tb/models/%,$(BENCH_FILES)) \
	    --top cpa_slice_tb +test=$(LANES3_SCENARIO) +vectors=$(LANES3_DIR)/ +error_limit=100 > $$log 2>&1; \
	  if [ $$side = mended ]; then grep -q '^BENCH PASS' $$log; \
	  else grep -q '^BENCH FAIL' $$log && grep -q 'telemetry pass .* word .* expected' $$log; fi \
	    || { grep -v 'warning:' $$log | tail -20; status=1; }; \
	  echo "$(LANES3_SCENARIO) $$side: $$(grep -m 1 -E '^ERROR' $$log) $$(grep -m 1 '^BENCH' $$log)"; \
	done && exit $$status

# A pair's rotation angle whose register is never loaded, on the same scenario in the held bench set to three
# lanes, in two states from random starts: the tree's RTL must pass from each start, and with the fault the
# telemetry of paired results must fail. In four states the register stays unknown, and the held bench's value
# comparisons let unknown words pass.
PAIR_BETA_DIR = $(BENCH_DIR)/pair_beta_bad
PAIR_BETA_SEEDS = 1 2 3

.PHONY: pair-beta-bad
pair-beta-bad:
	rm -rf $(PAIR_BETA_DIR) && mkdir -p $(PAIR_BETA_DIR)/tree/rtl $(PAIR_BETA_DIR)/unloaded/rtl
	$(call lanes3_bench,$(PAIR_BETA_DIR)/cpa_slice_tb.sv,pair-beta-bad)
	cp $(BENCH_BAD_RTL)/*.sv $(PAIR_BETA_DIR)/tree/rtl/
	cp $(BENCH_BAD_RTL)/*.sv $(PAIR_BETA_DIR)/unloaded/rtl/
	patch --fuzz=0 -p1 -d $(PAIR_BETA_DIR)/unloaded < $(BENCH_ROOT)/tests/cases/engine_loops_pair_beta_unloaded.patch
	cd $(BENCH_ROOT) && PYTHONPATH=$(LANES3_MODEL) python3 -m cpa_model.vectors \
	  tests/cases/release-2.2/$(LANES3_SCENARIO).scn -o $(PAIR_BETA_DIR)/$(LANES3_SCENARIO).hex
	cd $(BENCH_ROOT) && status=0 && for seed in $(PAIR_BETA_SEEDS); do for side in tree unloaded; do \
	  log=$(PAIR_BETA_DIR)/$$side.$$seed.log; \
	  $(BENCH_SIM) --two-state=random:$$seed --two-state-module cpa_slice \
	    $(addprefix $(PAIR_BETA_DIR)/$$side/,$(BENCH_RTL)) $(PAIR_BETA_DIR)/cpa_slice_tb.sv \
	    $(filter tb/models/%,$(BENCH_FILES)) --top cpa_slice_tb +test=$(LANES3_SCENARIO) +vectors=$(PAIR_BETA_DIR)/ \
	    +error_limit=100 > $$log 2>&1; \
	  if [ $$side = tree ]; then grep -q '^BENCH PASS' $$log; \
	  else grep -q '^BENCH FAIL' $$log && grep -q 'telemetry pass .* word .* expected' $$log; fi \
	    || { grep -v 'warning:' $$log | tail -20; status=1; }; \
	  echo "$(LANES3_SCENARIO) $$side seed $$seed: $$(grep -m 1 -E '^ERROR' $$log) $$(grep -m 1 '^BENCH' $$log)"; \
	done; done && exit $$status

# Probe, not a check: three lanes at D = 16 under random strobe faults, on the mended RTL and on that of
# 509c36a, with the probe's own count of takes out of order and of dropped results.
QUEUE_PROBE_SEEDS = 1 2 3
QUEUE_PROBE_MODELS = $(filter tb/models/%,$(BENCH_FILES))

.PHONY: queue-lanes3-probe
queue-lanes3-probe:
	rm -rf $(BENCH_DIR)/queue_lanes3 && mkdir -p $(BENCH_DIR)/queue_lanes3/mended/rtl $(BENCH_DIR)/queue_lanes3/509c36a
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/queue_lanes3/mended/rtl/
	git -C $(BENCH_ROOT) archive 509c36a rtl | tar -x -C $(BENCH_DIR)/queue_lanes3/509c36a
	cd $(BENCH_ROOT) && for side in mended 509c36a; do for seed in $(QUEUE_PROBE_SEEDS); do \
	  log=$(BENCH_DIR)/queue_lanes3/$$side.$$seed.log; \
	  $(BENCH_SIM) --two-state=random:$$seed --two-state-module cpa_slice \
	    $(addprefix $(BENCH_DIR)/queue_lanes3/$$side/,$(BENCH_RTL)) $(QUEUE_PROBE_MODELS) tests/cases/queue_lanes3_probe.sv \
	    --top queue_lanes3_probe +seed=$$seed > $$log 2>&1 || { grep -v 'warning:' $$log | tail -20; exit 1; }; \
	  echo "$$side seed $$seed: $$(grep -m 1 'PROBE [0-9]* strobe faults' $$log)"; \
	done; done
