LOCKSTEP_DIR = $(BENCH_ROOT)/build/lockstep
LOCKSTEP_RTL := $(filter-out rtl/cpa_slice.sv,$(BENCH_RTL))
LOCKSTEP_REFERENCE := $(sort $(wildcard $(BENCH_ROOT)/tests/cases/release-1.0.2/*.sv))
LOCKSTEP_PLUSARGS := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
LOCKSTEP_ELAB = poppy elab -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v

.PHONY: lockstep lockstep-reference lockstep-bad lockstep-reference-bad

# The copy of release 1.0.2 must be what its generator writes, and must elaborate without the
# current RTL, so that no instantiation it missed falls through to a module of the current RTL.
lockstep-reference:
	cd $(BENCH_ROOT) && python3 scripts/reference_rtl.py --check
	@test -n "$(LOCKSTEP_REFERENCE)"
	rm -rf $(LOCKSTEP_DIR)/reference && mkdir -p $(LOCKSTEP_DIR)/reference
	cd $(BENCH_ROOT) && $(LOCKSTEP_ELAB) $(LOCKSTEP_REFERENCE) tb/models/*.v --top r102_cpa_slice \
	  > $(LOCKSTEP_DIR)/reference/elab.log 2>&1 || { grep -v 'warning:' $(LOCKSTEP_DIR)/reference/elab.log | tail -20; exit 1; }
	@echo "release 1.0.2 copy elaborates on its own"

# Runs of the held bench on the lockstep of the RTL in $(2) and release 1.0.2, one for each plusarg in $(3).
# A run passes with exit code 0, BENCH PASS, no error and the comparison's count of edges with 0 differences,
# and exactly $(4) runs must fail.
define lockstep_runs
	rm -rf $(LOCKSTEP_DIR)/$(1) && mkdir -p $(LOCKSTEP_DIR)/$(1)
	@test -n "$(3)"
	sed 's/^module cpa_slice\b/module cpa_slice_next/' $(2)/rtl/cpa_slice.sv > $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv
	test $$(grep -c '^module cpa_slice_next\b' $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv) -eq 1
	@cd $(BENCH_ROOT) && failed=0; runs=0; begin=$$(date +%s.%N); \
	for plusarg in $(3); do \
	  run=$${plusarg#*=}; log=$(LOCKSTEP_DIR)/$(1)/$$run.log; runs=$$((runs + 1)); start=$$(date +%s.%N); \
	  $(BENCH_SIM) $(addprefix $(2)/,$(LOCKSTEP_RTL)) $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv $(LOCKSTEP_REFERENCE) \
	    tb/lockstep/cpa_slice_lockstep.sv $(BENCH_FILES) --top cpa_slice_tb $$plusarg > $$log 2>&1; status=$$?; \
	  seconds=$$(python3 -c "print(f'{$$(date +%s.%N) - $$start:.1f}')"); \
	  summary=$$(grep -m 1 '^LOCKSTEP compared' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log && \
	     echo "$$summary" | grep -Eq '^LOCKSTEP compared [1-9][0-9]* clk edges and [1-9][0-9]* host_clk edges, 0 differences$$'; then \
	    echo "$$run: pass, $${summary#LOCKSTEP }, $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$run: FAIL (exit $$status), $${summary:-no comparison count}, $$seconds s"; \
	    grep -m 5 -E '^(ERROR|BENCH)' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "lockstep: $$((runs - failed)) passed, $$failed failed, $$(python3 -c "print(f'{$$(date +%s.%N) - $$begin:.1f}')") s"; \
	test $$failed -eq $(4)
endef

lockstep: lockstep-reference
	$(call lockstep_runs,current,$(BENCH_ROOT),$(LOCKSTEP_PLUSARGS),0)

# Bad cases: a word on host_tx_data changed while host_tx_valid is 0, which the held bench
# passes because it reads the data only with its valid, must stop the lockstep with the port
# named. A hand edit of the release 1.0.2 copy that undoes one rename must be refused by its
# check, and must not elaborate without the current RTL.
LOCKSTEP_BAD_RUN = +test=host_reset

lockstep-bad: lockstep-reference lockstep-reference-bad
	rm -rf $(LOCKSTEP_DIR)/bad && mkdir -p $(LOCKSTEP_DIR)/bad
	cp -r $(BENCH_ROOT)/rtl $(LOCKSTEP_DIR)/bad/
	patch --fuzz=0 -p1 -d $(LOCKSTEP_DIR)/bad < $(BENCH_ROOT)/tests/cases/lockstep_tx_data_cleared_idle.patch
	$(call lockstep_runs,bad/run,$(LOCKSTEP_DIR)/bad,$(LOCKSTEP_BAD_RUN),1)
	grep -q '^LOCKSTEP compared [0-9]* clk edges and [0-9]* host_clk edges, [1-9][0-9]* differences' $(LOCKSTEP_DIR)/bad/run/*.log
	grep -m 1 'LOCKSTEP difference on host_tx_data ' $(LOCKSTEP_DIR)/bad/run/*.log

lockstep-reference-bad:
	rm -rf $(LOCKSTEP_DIR)/reference_bad && mkdir -p $(LOCKSTEP_DIR)/reference_bad
	cp -r $(BENCH_ROOT)/tests/cases/release-1.0.2 $(LOCKSTEP_DIR)/reference_bad/
	patch --fuzz=0 -p1 -d $(LOCKSTEP_DIR)/reference_bad < $(BENCH_ROOT)/tests/cases/lockstep_reference_edited.patch
	{ python3 $(BENCH_ROOT)/scripts/reference_rtl.py --check --folder $(LOCKSTEP_DIR)/reference_bad/release-1.0.2 \
	    > $(LOCKSTEP_DIR)/reference_bad/check.log 2>&1; test $$? -eq 1; } \
	  && grep 'differs: .*/lane.sv' $(LOCKSTEP_DIR)/reference_bad/check.log \
	  || { cat $(LOCKSTEP_DIR)/reference_bad/check.log; exit 1; }
	cd $(BENCH_ROOT) && { ! $(LOCKSTEP_ELAB) $(LOCKSTEP_DIR)/reference_bad/release-1.0.2/*.sv tb/models/*.v --top r102_cpa_slice \
	    > $(LOCKSTEP_DIR)/reference_bad/elab.log 2>&1; } \
	  && grep -m 1 'lane_products' $(LOCKSTEP_DIR)/reference_bad/elab.log \
	  || { grep -v 'warning:' $(LOCKSTEP_DIR)/reference_bad/elab.log | tail -20; exit 1; }
