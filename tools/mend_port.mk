# A write of CARRIER or of the set phase, then an access of the engine's memories issued at a frame start
# near the write's R: release 2.0's executor issues it while the write still waits in the engine, and the write
# is lost. The mended RTL must pass, and release 2.0's must fail on the reads that miss a written word.
PORT_DIR = $(BENCH_ROOT)/build/bench/port_write_case

.PHONY: port-write-case
port-write-case: BENCH_THREADS = 3
port-write-case:
	rm -rf $(PORT_DIR) && mkdir -p $(PORT_DIR)/fixed/rtl $(PORT_DIR)/release-2.0/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(PORT_DIR)/fixed/rtl/
	cp $(BENCH_BAD_RTL)/*.sv $(PORT_DIR)/release-2.0/rtl/
	patch --fuzz=0 -p1 -d $(PORT_DIR)/release-2.0 < $(BENCH_ROOT)/tests/cases/host_executor_write_unheld.patch
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors tests/cases/release-2.1/port_write.scn \
	  -o $(PORT_DIR)/port_write.hex
	cd $(BENCH_ROOT) && for side in fixed release-2.0; do \
	  log=$(PORT_DIR)/$$side.log; \
	  $(BENCH_SIM) $(addprefix $(PORT_DIR)/$$side/,$(BENCH_RTL)) $(BENCH_FILES) --top cpa_slice_tb +test=port_write \
	    +vectors=$(PORT_DIR)/ +error_limit=100000 > $$log 2>&1; \
	  if [ $$side = fixed ]; then grep -q '^BENCH PASS' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; \
	  else grep -q '^BENCH FAIL' $$log && grep -q 'response word 4 is 00000000, expected f52a9500' $$log \
	    || { grep -v 'warning:' $$log | tail -20; exit 1; }; fi; \
	  echo "port_write $$side: $$(grep -m 1 '^BENCH' $$log), $$(grep -c 'is 00000000, expected' $$log) reads of a lost word"; \
	done
