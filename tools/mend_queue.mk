# The take order and the queue depth, each on its scenario in the held bench: the mended RTL must pass,
# and a copy with the mend undone by a patch must fail for the fault's own reason.
.PHONY: take-order-case queue-drop-case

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
