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

# The sweep of the frame starts that can carry the next access, by the kind of the access before it, on the RTL
# with the access probe bound into the executor. Every issue edge must be the model's, and the table of the
# least gap k is printed. On release 2.0's RTL a memory write lets the next access through early, so the
# judge must fail there.
SWEEP_DIR = $(BENCH_ROOT)/build/bench/port_access_sweep
SWEEP_SCRIPT = $(BENCH_ROOT)/tests/cases/release-2.1/access_sweep.py
SWEEP_PROBE = $(BENCH_ROOT)/tests/cases/release-2.1/access_probe.sv

define port_sweep
	rm -rf $(SWEEP_DIR)/$(1) && mkdir -p $(SWEEP_DIR)/$(1)/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(SWEEP_DIR)/$(1)/rtl/
	$(if $(2),patch --fuzz=0 -p1 -d $(SWEEP_DIR)/$(1) < $(BENCH_ROOT)/tests/cases/$(2))
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 $(SWEEP_SCRIPT) --scenario $(SWEEP_DIR)/$(1)/access_sweep.scn
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors $(SWEEP_DIR)/$(1)/access_sweep.scn \
	  -o $(SWEEP_DIR)/$(1)/access_sweep.hex
	cd $(BENCH_ROOT) && $(BENCH_SIM) $(addprefix $(SWEEP_DIR)/$(1)/,$(BENCH_RTL)) $(BENCH_FILES) $(SWEEP_PROBE) \
	  --top cpa_slice_tb +test=access_sweep +vectors=$(SWEEP_DIR)/$(1)/ > $(SWEEP_DIR)/$(1)/sim.log 2>&1; \
	  grep -q '^BENCH PASS' $(SWEEP_DIR)/$(1)/sim.log || { grep -v 'warning:\|^ACCESS' $(SWEEP_DIR)/$(1)/sim.log | tail -20; exit 1; }
endef

.PHONY: port-access-sweep port-access-sweep-bad
port-access-sweep: BENCH_THREADS = 3
port-access-sweep:
	$(call port_sweep,fixed,)
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 $(SWEEP_SCRIPT) --judge $(SWEEP_DIR)/fixed/sim.log \
	  | tee $(SWEEP_DIR)/fixed/table.txt

port-access-sweep-bad: BENCH_THREADS = 3
port-access-sweep-bad:
	$(call port_sweep,release-2.0,host_executor_write_unheld.patch)
	cd $(BENCH_ROOT) && { PYTHONPATH=$(BENCH_ROOT)/model python3 $(SWEEP_SCRIPT) --judge $(SWEEP_DIR)/release-2.0/sim.log \
	  > $(SWEEP_DIR)/release-2.0/table.txt 2>&1; test $$? -eq 1; } && ! grep -q Traceback $(SWEEP_DIR)/release-2.0/table.txt && \
	  grep '^FAIL the RTL issues at edges \[44869, ' $(SWEEP_DIR)/release-2.0/table.txt \
	  || { cat $(SWEEP_DIR)/release-2.0/table.txt; exit 1; }
