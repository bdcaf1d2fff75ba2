BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR = $(BENCH_ROOT)/build/bench
BENCH_THREADS = 4
BENCH_RTL := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SIM = poppy sim --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v

.PHONY: tx-hold-bad reset-return-bad reset-edge-bad reset-edge-late-bad reset-edge-stage-bad reset-edge-early-bad \
  reset-handshake-bad reset-sequence-stage-bad rx-in-reset-bad reset-rise-bad reset-status-bad tx-in-reset-bad \
  reset-draws-bad

# the RTL that the bad cases patch
BENCH_BAD_RTL ?= $(BENCH_ROOT)/rtl

# The bench runs from the root, where it finds its vectors, on a patched copy of the RTL.
# It must end in BENCH FAIL with the given message; the simulator's exit code is 0 either way.
define bench_bad
	rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1)/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/$(1)/rtl/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/$(1) < $(BENCH_ROOT)/tests/cases/$(2)
	cd $(BENCH_ROOT) && { $(BENCH_SIM) $(addprefix $(BENCH_DIR)/$(1)/,$(BENCH_RTL)) $(BENCH_FILES) \
	  --top cpa_slice_tb +test=$(3) $(5) > $(BENCH_DIR)/$(1)/sim.log 2>&1; \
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

# The checks of release 1.3 on every reset sequence, each seen to fail: the return at the model's edge, one rise
# after the last release, reset status only for requests cut by a core reset, no port active in reset, no DAC word
# while the core reset synchronizer holds, and the model's refusal of a sequence outside the input rules. They need
# release 1.3's bench, model and handshake.
.PHONY: reset-sequence-bad dac-sync-hold-bad
reset-sequence-bad: reset-handshake-bad reset-sequence-stage-bad reset-rise-bad reset-status-bad rx-in-reset-bad \
  tx-in-reset-bad reset-draws-bad dac-sync-hold-bad

reset-edge-late-bad:
	$(call bench_bad,reset_edge_late_bad,host_reset_sync_four_stages.patch,host_reset,the nominal edge is .* (2 host edges late))

reset-edge-stage-bad:
	$(call bench_bad,reset_edge_stage_bad,host_reset_sync_three_stages.patch,host_reset,the nominal edge is .* (1 host edge late))

reset-edge-early-bad:
	$(call bench_bad,reset_edge_early_bad,core_reset_sync_one_stage.patch,core_reset,the nominal edge is .* (1 host edge early))

# Release 1.2's handshake, whose waiting side goes on to run after its own reset (case S1): a return of
# host_rx_ready judged against the model's edge must fail.
reset-handshake-bad:
	$(call bench_bad,reset_handshake_bad,host_link_state_wait_undone.patch,core_reset,returned at .* the model.s edge is)

# One more stage behind the host side's link reset synchronizer: a sequence with both resets low
# must come back later than the model's edge.
reset-sequence-stage-bad:
	$(call bench_bad,reset_sequence_stage_bad,link_host_reset_three_stages.patch,reset_overlap,the model.s edge is .* late)

# host_rx_ready reset only at the next host edge, so a short host reset between two edges leaves it high:
# a word offered then would be taken while the host side is in reset.
rx-in-reset-bad:
	$(call bench_bad,rx_in_reset_bad,host_port_ready_synchronous_reset.patch,host_reset,while the host side is in reset)

# A host side that stops only for its own reset and goes from wait to run at once: after overlapping resets
# it runs while the core reset is still low, and host_rx_ready rises before the last release.
reset-rise-bad:
	$(call bench_bad,reset_rise_bad,host_link_state_runs_unseen.patch,reset_overlap,rose at .* before the last release,+error_limit=100000)

# A waiting side that goes on to run without seeing the other side settle: a request taken at its early
# return is cut by the core side's flush and answered with reset status.
reset-status-bad:
	$(call bench_bad,reset_status_bad,host_link_state_wait_unchecked.patch,reset_overlap,reset status for the request to .* whose header was taken after,+error_limit=100000)

# host_tx_valid reset only at the next host edge, so a short host reset between two edges leaves it high.
tx-in-reset-bad:
	$(call bench_bad,tx_in_reset_bad,host_port_tx_synchronous_reset.patch,host_reset,host_tx_valid high at host edge .* while the host side is in reset)

# A bad case with a scenario of its own, tests/cases/$(2).txt, whose vectors the model writes into the case's
# folder; $(3) patches the RTL where it is given.
define bench_bad_scenario
	rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1)/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/$(1)/rtl/
	$(if $(3),patch --fuzz=0 -p1 -d $(BENCH_DIR)/$(1) < $(BENCH_ROOT)/tests/cases/$(3))
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors tests/cases/$(2).txt \
	  -o $(BENCH_DIR)/$(1)/$(2).hex
	cd $(BENCH_ROOT) && { $(BENCH_SIM) $(addprefix $(BENCH_DIR)/$(1)/,$(BENCH_RTL)) $(BENCH_FILES) \
	  --top cpa_slice_tb +test=$(2) +vectors=$(BENCH_DIR)/$(1)/ > $(BENCH_DIR)/$(1)/sim.log 2>&1; \
	  grep -q '^BENCH FAIL' $(BENCH_DIR)/$(1)/sim.log && grep -m 1 '$(4)' $(BENCH_DIR)/$(1)/sim.log; } \
	  || { grep -v 'warning:' $(BENCH_DIR)/$(1)/sim.log | tail -20; exit 1; }
endef

# A sequence outside the input rules of the resets: the model refuses it, and the bench must fail the run.
reset-draws-bad:
	$(call bench_bad_scenario,reset_draws_bad,reset_draw_refused,,the model refused 1 of)

# The converter output registers reset only at the next clk edge: a core reset of 5 ns between two edges leaves
# the last DAC words on the outputs while the core reset synchronizer still holds.
dac-sync-hold-bad:
	$(call bench_bad_scenario,dac_sync_hold_bad,dac_reset_between_edges,cnv_output_synchronous_reset.patch,DAC outputs not held at 0 while the core reset synchronizer holds)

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

# The review's case S1 (a long core reset, then a short host reset while the host side waits, then a read of ID)
# from five random start states: release 1.2's handshake must answer the read with reset status in every start,
# and release 1.3's must pass in every start.
S1_SEEDS = 1 2 3 4 5

.PHONY: s1-case
s1-case:
	rm -rf $(BENCH_DIR)/s1_case && mkdir -p $(BENCH_DIR)/s1_case/fixed/rtl $(BENCH_DIR)/s1_case/release-1.2/rtl
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/s1_case/fixed/rtl/
	cp $(BENCH_BAD_RTL)/*.sv $(BENCH_DIR)/s1_case/release-1.2/rtl/
	patch --fuzz=0 -p1 -d $(BENCH_DIR)/s1_case/release-1.2 < $(BENCH_ROOT)/tests/cases/host_link_state_wait_undone.patch
	cd $(BENCH_ROOT) && PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors tests/cases/release-1.3/s1.scn \
	  -o $(BENCH_DIR)/s1_case/s1.hex
	cd $(BENCH_ROOT) && for side in fixed release-1.2; do for seed in $(S1_SEEDS); do \
	  log=$(BENCH_DIR)/s1_case/$$side.$$seed.log; \
	  $(BENCH_SIM) --two-state=random:$$seed --two-state-module cpa_slice $(addprefix $(BENCH_DIR)/s1_case/$$side/,$(BENCH_RTL)) \
	    $(BENCH_FILES) --top cpa_slice_tb +test=s1 +vectors=$(BENCH_DIR)/s1_case/ > $$log 2>&1; \
	  if [ $$side = fixed ]; then grep -q '^BENCH PASS' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; \
	  else grep -q '^BENCH FAIL' $$log && grep -q 'reset status for the request to 000' $$log || { grep -v 'warning:' $$log | tail -20; exit 1; }; fi; \
	  echo "s1 $$side start $$seed: $$(grep -m 1 -E '^(BENCH|ERROR.*returned)' $$log)"; \
	done; done

# The 100 MHz grade's six worst flush sequences, their vectors by the model at the grade's periods, on the RTL in
# the held bench at 9.95 ns. The bench's verdicts must stay those of the table, and every return of a core reset
# asserted in a flush must come by the flush term of the interface.
FLUSH_DIR = $(BENCH_ROOT)/build/grade-flush
FLUSH_CASES = $(BENCH_ROOT)/tests/cases/release-2.0
FLUSH_NAMES = $(notdir $(basename $(wildcard $(FLUSH_CASES)/grade_flush_*.scn)))

.PHONY: grade-flush
grade-flush: BENCH_THREADS = 3
grade-flush:
	rm -rf $(FLUSH_DIR) && mkdir -p $(FLUSH_DIR)
	cd $(BENCH_ROOT) && for name in $(FLUSH_NAMES); do \
	  PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors $(FLUSH_CASES)/$$name.scn $(GRADE_PERIODS) \
	    -o $(FLUSH_DIR)/$$name.hex || exit 1; \
	  $(BENCH_SIM) $(BENCH_RTL) $(BENCH_FILES) --top cpa_slice_tb +test=$$name +vectors=$(FLUSH_DIR)/ +period_ns=9.95 \
	    > $(FLUSH_DIR)/$$name.log 2>&1 || { grep -v 'warning:' $(FLUSH_DIR)/$$name.log | tail -20; exit 1; }; \
	done
	python3 $(BENCH_ROOT)/scripts/flush_returns.py --scenarios $(FLUSH_CASES) --logs $(FLUSH_DIR) $(GRADE_PERIODS) \
	  --expected $(FLUSH_CASES)/grade_flush_verdicts.csv $(FLUSH_NAMES)

# Five 80 MHz flush sequences beyond the bench's term, their vectors by the model at the release's periods, on the RTL in
# the held bench at 12.5 ns, judged as grade-flush judges the grade's.
FLUSH_80_DIR = $(BENCH_ROOT)/build/flush-80mhz
FLUSH_80_CASES = $(BENCH_ROOT)/tests/cases/flush-80mhz
FLUSH_80_NAMES = $(notdir $(basename $(wildcard $(FLUSH_80_CASES)/flush_80_*.scn)))

.PHONY: flush-80mhz
flush-80mhz: BENCH_THREADS = 3
flush-80mhz:
	rm -rf $(FLUSH_80_DIR) && mkdir -p $(FLUSH_80_DIR)
	cd $(BENCH_ROOT) && for name in $(FLUSH_80_NAMES); do \
	  PYTHONPATH=$(BENCH_ROOT)/model python3 -m cpa_model.vectors $(FLUSH_80_CASES)/$$name.scn -o $(FLUSH_80_DIR)/$$name.hex \
	    || exit 1; \
	  $(BENCH_SIM) $(BENCH_RTL) $(BENCH_FILES) --top cpa_slice_tb +test=$$name +vectors=$(FLUSH_80_DIR)/ \
	    > $(FLUSH_80_DIR)/$$name.log 2>&1 || { grep -v 'warning:' $(FLUSH_80_DIR)/$$name.log | tail -20; exit 1; }; \
	done
	python3 $(BENCH_ROOT)/scripts/flush_returns.py --scenarios $(FLUSH_80_CASES) --logs $(FLUSH_80_DIR) \
	  --core-period 12.5 --host-period 20 --expected $(FLUSH_80_CASES)/flush_80_verdicts.csv $(FLUSH_80_NAMES)
