BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR = $(BENCH_ROOT)/build/bench
BENCH_THREADS = 4
BENCH_RTL := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SIM = poppy sim --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v

.PHONY: tx-hold-bad reset-return-bad reset-edge-bad reset-edge-late-bad reset-edge-stage-bad reset-edge-early-bad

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

# The return of host_rx_ready checked to its nominal edge: two more stages behind the host reset synchronizer
# come two host edges late, one more stage one edge late (inside every deadline), and the core reset synchronizer
# cut to one stage one edge early.
reset-edge-bad: reset-edge-late-bad reset-edge-stage-bad reset-edge-early-bad

reset-edge-late-bad:
	$(call bench_bad,reset_edge_late_bad,host_reset_sync_four_stages.patch,host_reset,the nominal edge is .* (2 host edges late))

reset-edge-stage-bad:
	$(call bench_bad,reset_edge_stage_bad,host_reset_sync_three_stages.patch,host_reset,the nominal edge is .* (1 host edge late))

reset-edge-early-bad:
	$(call bench_bad,reset_edge_early_bad,core_reset_sync_one_stage.patch,core_reset,the nominal edge is .* (1 host edge early))

# Probe, not a check: the bench's reset runs on the design and on the reset_sync survivor, from five random
# two-state starts each, with their returns of host_rx_ready compared.
RETURN_RUNS = core_reset host_reset reset_overlap
RETURN_SEEDS = 1 2 3 4 5

.PHONY: reset-return-survivor
reset-return-survivor:
	rm -rf $(BENCH_DIR)/return_survivor && mkdir -p $(BENCH_DIR)/return_survivor/design $(BENCH_DIR)/return_survivor/mutant
	cp -r $(BENCH_ROOT)/rtl $(BENCH_DIR)/return_survivor/design/
	cp -r $(BENCH_ROOT)/rtl $(BENCH_DIR)/return_survivor/mutant/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/return_survivor/mutant < $(BENCH_ROOT)/tests/cases/reset_sync_link_stuck.patch
	cd $(BENCH_ROOT) && for side in design mutant; do for seed in $(RETURN_SEEDS); do for run in $(RETURN_RUNS); do \
	  $(BENCH_SIM) --two-state=random:$$seed --two-state-module cpa_slice \
	    $(addprefix $(BENCH_DIR)/return_survivor/$$side/,$(BENCH_RTL)) $(BENCH_FILES) --top cpa_slice_tb +test=$$run \
	    > $(BENCH_DIR)/return_survivor/$$side/$$run.$$seed.log 2>&1 || exit 1; \
	done; done; done
	python3 $(BENCH_ROOT)/tests/cases/compare_reset_returns.py $(foreach seed,$(RETURN_SEEDS),$(foreach run,$(RETURN_RUNS),\
	  $(BENCH_DIR)/return_survivor/design/$(run).$(seed).log $(BENCH_DIR)/return_survivor/mutant/$(run).$(seed).log))

# Runs of the held bench that the sign-off command cannot take, since it takes at most twelve.
# count_borrow shows two mutants of release 1.1 that the twelve runs miss (run m4).
EXTRA_RUNS = count_borrow

.PHONY: extra-runs
extra-runs:
	mkdir -p $(BENCH_DIR)/extra
	cd $(BENCH_ROOT) && for run in $(EXTRA_RUNS); do \
	  $(BENCH_SIM) $(BENCH_RTL) $(BENCH_FILES) --top cpa_slice_tb +test=$$run > $(BENCH_DIR)/extra/$$run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(BENCH_DIR)/extra/$$run.log || ! grep -q '^BENCH PASS' $(BENCH_DIR)/extra/$$run.log; then \
	    grep -v 'warning:' $(BENCH_DIR)/extra/$$run.log | tail -20; echo "$$run: FAIL"; exit 1; fi; \
	  echo "$$run: BENCH PASS"; done
