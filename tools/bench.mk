BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR = $(BENCH_ROOT)/build/bench
BENCH_THREADS = 4
BENCH_RTL := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SIM = poppy sim --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v

.PHONY: tx-hold-bad reset-return-bad

# The bench runs from the root, where it finds its vectors, on a patched copy of rtl/.
# It must end in BENCH FAIL with the given message; the simulator's exit code is 0 either way.
define bench_bad
	rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1)
	cp -r $(BENCH_ROOT)/rtl $(BENCH_DIR)/$(1)/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/$(1) < $(BENCH_ROOT)/tests/cases/$(2)
	cd $(BENCH_ROOT) && { $(BENCH_SIM) $(addprefix $(BENCH_DIR)/$(1)/,$(BENCH_RTL)) $(BENCH_FILES) \
	  --top cpa_slice_tb +test=$(3) > $(BENCH_DIR)/$(1)/sim.log 2>&1; \
	  grep -q '^BENCH FAIL' $(BENCH_DIR)/$(1)/sim.log && grep -m 1 '$(4)' $(BENCH_DIR)/$(1)/sim.log; } \
	  || { grep -v 'warning:' $(BENCH_DIR)/$(1)/sim.log | tail -20; exit 1; }
endef

# a cut by a core reset reloads the word offered while the host holds host_tx_ready low
tx-hold-bad:
	$(call bench_bad,tx_hold_bad,host_port_tx_load_on_leave.patch,core_reset,host_tx word changed before it was taken)

# two more stages behind the host reset synchronizer delay the return by two host cycles
reset-return-bad:
	$(call bench_bad,reset_return_bad,host_reset_sync_four_stages.patch,host_reset,host_rx_ready returned after the deadline)
