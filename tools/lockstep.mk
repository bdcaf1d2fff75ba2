LOCKSTEP_DIR = $(BENCH_ROOT)/build/lockstep
LOCKSTEP_RTL := $(filter-out rtl/cpa_slice.sv,$(BENCH_RTL))
LOCKSTEP_PLUSARGS := $(shell cd $(BENCH_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
LOCKSTEP_CELLS = $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v
LOCKSTEP_SIM = poppy sim --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -nospecify -DFUNCTIONAL
LOCKSTEP_ELAB = poppy elab -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(LOCKSTEP_CELLS)

# reference copies
LOCKSTEP_COPY_1.0.2 := $(sort $(wildcard $(BENCH_ROOT)/tests/cases/release-1.0.2/*.sv))
LOCKSTEP_COPY_1.3 := $(sort $(wildcard $(BENCH_ROOT)/tests/cases/release-1.3/rtl/*.sv))
LOCKSTEP_DEFINE_1.3 = -DLOCKSTEP_RELEASE_1_3

# Release 1.2's held bench reads tests/cases/NAME.hex from the folder it runs in, so its runs
# start in a folder of their own whose tests/cases is a link to the fixtures.
LOCKSTEP_FIXTURES = $(BENCH_ROOT)/tests/fixtures/release-1.2
LOCKSTEP_FIXTURE_PLUSARGS := $(patsubst %.hex,+test=%,$(notdir $(sort $(wildcard $(LOCKSTEP_FIXTURES)/*.hex))))
LOCKSTEP_BENCH_1.2 = $(LOCKSTEP_FIXTURES)/cpa_slice_tb.sv $(addprefix $(BENCH_ROOT)/,$(filter tb/models/%,$(BENCH_FILES)))
LOCKSTEP_BENCH_1.3 = $(addprefix $(BENCH_ROOT)/,$(BENCH_FILES))
LOCKSTEP_RUNS_1.2 = $(LOCKSTEP_DIR)/release-1.2-bench

# the grade's runs
LOCKSTEP_GRADE_VECTORS ?= tests/cases/grade-100mhz/
LOCKSTEP_GRADE_PERIOD ?= 9.95
LOCKSTEP_GRADE = +period_ns=$(LOCKSTEP_GRADE_PERIOD) +vectors=$(LOCKSTEP_GRADE_VECTORS)

# The netlist's registers change 1 ps after their clock, where the bench's 1 ns would put a host edge
# that follows a clk edge by less than 1 ns before the change and flag a difference that is not one.
LOCKSTEP_NETLIST ?= build/flow/final/cpa_slice.v
LOCKSTEP_DEFINE_rtl = '-DUNIT_DELAY=\#1'
LOCKSTEP_DEFINE_netlist = '-DUNIT_DELAY=\#0.001' -DLOCKSTEP_NETLIST

.PHONY: lockstep lockstep-reference lockstep-release-1.0.2 lockstep-release-1.3 lockstep-release-1.3-grade \
  lockstep-netlist lockstep-netlist-held lockstep-netlist-grade lockstep-grade-vectors \
  lockstep-bad lockstep-reference-bad lockstep-fixtures-bad lockstep-netlist-bad

# The copies must be what their generator writes and must elaborate without the current RTL, so that
# no instantiation it missed falls through to a module of the current RTL. Release 1.2's bench and
# vectors must be those of its commit.
lockstep-reference:
	cd $(BENCH_ROOT) && python3 scripts/reference_rtl.py --release 1.0.2 --check
	cd $(BENCH_ROOT) && python3 scripts/reference_rtl.py --release 1.3 --check
	cd $(BENCH_ROOT) && python3 scripts/release_fixtures.py --check
	@test -n "$(LOCKSTEP_COPY_1.0.2)" -a -n "$(LOCKSTEP_COPY_1.3)"
	@test $(words $(LOCKSTEP_FIXTURE_PLUSARGS)) -eq 12
	rm -rf $(LOCKSTEP_DIR)/reference && mkdir -p $(LOCKSTEP_DIR)/reference
	cd $(BENCH_ROOT) && $(LOCKSTEP_ELAB) $(LOCKSTEP_COPY_1.0.2) tb/models/*.v --top r102_cpa_slice \
	  > $(LOCKSTEP_DIR)/reference/elab_1.0.2.log 2>&1 || { grep -v 'warning:' $(LOCKSTEP_DIR)/reference/elab_1.0.2.log | tail -20; exit 1; }
	cd $(BENCH_ROOT) && $(LOCKSTEP_ELAB) $(LOCKSTEP_COPY_1.3) tb/models/*.v --top r13_cpa_slice \
	  > $(LOCKSTEP_DIR)/reference/elab_1.3.log 2>&1 || { grep -v 'warning:' $(LOCKSTEP_DIR)/reference/elab_1.3.log | tail -20; exit 1; }
	@echo "release 1.0.2 and 1.3 copies elaborate on their own"

# The design's top is renamed cpa_slice_next, beside the wrapper named cpa_slice that the bench
# instantiates: $(1) the run folder, $(2) the top's file (RTL or netlist), $(3) the rest of the design.
define lockstep_design
	rm -rf $(LOCKSTEP_DIR)/$(1) && mkdir -p $(LOCKSTEP_DIR)/$(1)
	test -s $(2)
	sed 's/^module cpa_slice\b/module cpa_slice_next/' $(2) > $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv
	test $$(grep -c '^module cpa_slice_next\b' $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv) -eq 1
	echo "$(3) $(LOCKSTEP_DIR)/$(1)/cpa_slice_next.sv" > $(LOCKSTEP_DIR)/$(1)/design.args
endef

# Runs of a bench on the lockstep of the design in $(1)/design.args, RTL or netlist as $(6) says, and
# the copy of release $(2), from the folder $(3) with the bench files $(4), one run for each plusarg in
# $(5), each with the plusargs $(7). A run passes with exit code 0, BENCH PASS, no error and the
# comparison's count of edges with 0 differences. With $(8) = pass every run must pass, with
# $(8) = fail at least one must fail, and each run that fails must fail by a difference.
define lockstep_runs
	@test -n "$(5)"
	@cd $(3) && failed=0; runs=0; strange=0; begin=$$(date +%s.%N); \
	for plusarg in $(5); do \
	  run=$${plusarg#*=}; log=$(LOCKSTEP_DIR)/$(1)/$$run.log; runs=$$((runs + 1)); start=$$(date +%s.%N); \
	  $(LOCKSTEP_SIM) $(LOCKSTEP_DEFINE_$(6)) $(LOCKSTEP_DEFINE_$(2)) $(LOCKSTEP_CELLS) $$(cat $(LOCKSTEP_DIR)/$(1)/design.args) \
	    $(LOCKSTEP_COPY_$(2)) $(BENCH_ROOT)/tb/lockstep/cpa_slice_lockstep.sv $(4) --top cpa_slice_tb $$plusarg $(7) > $$log 2>&1; status=$$?; \
	  seconds=$$(python3 -c "print(f'{$$(date +%s.%N) - $$start:.1f}')"); \
	  summary=$$(grep -m 1 '^LOCKSTEP compared' $$log); skipped=$$(grep -m 1 '^LOCKSTEP skipped' $$log | sed 's/^LOCKSTEP /, /'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log && \
	     echo "$$summary" | grep -Eq '^LOCKSTEP compared [1-9][0-9]* clk edges and [1-9][0-9]* host_clk edges, 0 differences$$'; then \
	    echo "$$run: pass, $${summary#LOCKSTEP }$$skipped, $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$summary" | grep -Eq ', [1-9][0-9]* differences$$' || strange=$$((strange + 1)); \
	    echo "$$run: FAIL (exit $$status), $${summary:-no comparison count}, $$seconds s"; \
	    grep -m 5 -E '^(ERROR|BENCH)' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "lockstep $(1): $$((runs - failed)) passed, $$failed failed, $$(python3 -c "print(f'{$$(date +%s.%N) - $$begin:.1f}')") s"; \
	if [ "$(8)" = pass ]; then test $$failed -eq 0; else test $$failed -gt 0 -a $$strange -eq 0; fi
endef

lockstep: lockstep-reference lockstep-release-1.0.2 lockstep-release-1.3 lockstep-release-1.3-grade

# the RTL against release 1.0.2, on release 1.2's held bench and vectors
lockstep-release-1.0.2: lockstep-reference
	$(call lockstep_design,release-1.0.2,$(BENCH_ROOT)/rtl/cpa_slice.sv,$(addprefix $(BENCH_ROOT)/,$(LOCKSTEP_RTL)))
	mkdir -p $(LOCKSTEP_RUNS_1.2)/tests && ln -sfn $(LOCKSTEP_FIXTURES) $(LOCKSTEP_RUNS_1.2)/tests/cases
	$(call lockstep_runs,release-1.0.2,1.0.2,$(LOCKSTEP_RUNS_1.2),$(LOCKSTEP_BENCH_1.2),$(LOCKSTEP_FIXTURE_PLUSARGS),rtl,,pass)

# the RTL against release 1.3, on the held runs at 12.5 ns and on the grade's runs
lockstep-release-1.3: lockstep-reference
	$(call lockstep_design,release-1.3,$(BENCH_ROOT)/rtl/cpa_slice.sv,$(addprefix $(BENCH_ROOT)/,$(LOCKSTEP_RTL)))
	$(call lockstep_runs,release-1.3,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_PLUSARGS),rtl,,pass)

# a run whose vectors are missing must fail here, not in the bench's loader
lockstep-grade-vectors:
	@cd $(BENCH_ROOT) && missing=0; for plusarg in $(LOCKSTEP_PLUSARGS); do \
	  test -s $(LOCKSTEP_GRADE_VECTORS)$${plusarg#*=}.hex || { echo "no vectors: $(LOCKSTEP_GRADE_VECTORS)$${plusarg#*=}.hex"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0

lockstep-release-1.3-grade: lockstep-reference lockstep-grade-vectors
	$(call lockstep_design,release-1.3-grade,$(BENCH_ROOT)/rtl/cpa_slice.sv,$(addprefix $(BENCH_ROOT)/,$(LOCKSTEP_RTL)))
	$(call lockstep_runs,release-1.3-grade,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_PLUSARGS),rtl,$(LOCKSTEP_GRADE),pass)

# the netlist against release 1.3, on both sets
lockstep-netlist: lockstep-netlist-held lockstep-netlist-grade

lockstep-netlist-held: lockstep-reference $(abspath $(LOCKSTEP_NETLIST))
	$(call lockstep_design,netlist,$(abspath $(LOCKSTEP_NETLIST)),)
	$(call lockstep_runs,netlist,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_PLUSARGS),netlist,,pass)

lockstep-netlist-grade: lockstep-reference lockstep-grade-vectors $(abspath $(LOCKSTEP_NETLIST))
	$(call lockstep_design,netlist-grade,$(abspath $(LOCKSTEP_NETLIST)),)
	$(call lockstep_runs,netlist-grade,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_PLUSARGS),netlist,$(LOCKSTEP_GRADE),pass)

# Bad cases: a word on host_tx_data changed while host_tx_valid is 0, which the held benches pass
# because they read the data only with its valid, must stop the lockstep with both releases, with
# the port named.
LOCKSTEP_BAD_RUN = +test=host_reset

lockstep-bad: lockstep-reference lockstep-reference-bad lockstep-fixtures-bad
	rm -rf $(LOCKSTEP_DIR)/bad && mkdir -p $(LOCKSTEP_DIR)/bad
	cp -r $(BENCH_ROOT)/rtl $(LOCKSTEP_DIR)/bad/
	patch --fuzz=0 -p1 -d $(LOCKSTEP_DIR)/bad < $(BENCH_ROOT)/tests/cases/lockstep_tx_data_cleared_idle.patch
	$(call lockstep_design,bad/release-1.0.2,$(LOCKSTEP_DIR)/bad/rtl/cpa_slice.sv,$(addprefix $(LOCKSTEP_DIR)/bad/,$(LOCKSTEP_RTL)))
	mkdir -p $(LOCKSTEP_RUNS_1.2)/tests && ln -sfn $(LOCKSTEP_FIXTURES) $(LOCKSTEP_RUNS_1.2)/tests/cases
	$(call lockstep_runs,bad/release-1.0.2,1.0.2,$(LOCKSTEP_RUNS_1.2),$(LOCKSTEP_BENCH_1.2),$(LOCKSTEP_BAD_RUN),rtl,,fail)
	grep -m 1 'LOCKSTEP difference on host_tx_data .*release 1.0.2' $(LOCKSTEP_DIR)/bad/release-1.0.2/*.log
	$(call lockstep_design,bad/release-1.3,$(LOCKSTEP_DIR)/bad/rtl/cpa_slice.sv,$(addprefix $(LOCKSTEP_DIR)/bad/,$(LOCKSTEP_RTL)))
	$(call lockstep_runs,bad/release-1.3,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_BAD_RUN),rtl,,fail)
	grep -m 1 'LOCKSTEP difference on host_tx_data .*release 1.3' $(LOCKSTEP_DIR)/bad/release-1.3/*.log

# A hand edit of a copy that undoes one rename must be refused by its check, and must not
# elaborate without the current RTL.
define lockstep_reference_bad
	rm -rf $(LOCKSTEP_DIR)/reference_bad_$(1) && mkdir -p $(LOCKSTEP_DIR)/reference_bad_$(1)/$(dir $(2))
	cp -r $(BENCH_ROOT)/tests/cases/$(2) $(LOCKSTEP_DIR)/reference_bad_$(1)/$(dir $(2))
	patch --fuzz=0 -p1 -d $(LOCKSTEP_DIR)/reference_bad_$(1) < $(BENCH_ROOT)/tests/cases/$(3)
	{ python3 $(BENCH_ROOT)/scripts/reference_rtl.py --release $(1) --check --folder $(LOCKSTEP_DIR)/reference_bad_$(1)/$(2) \
	    > $(LOCKSTEP_DIR)/reference_bad_$(1)/check.log 2>&1; test $$? -eq 1; } \
	  && grep 'differs: .*/lane.sv' $(LOCKSTEP_DIR)/reference_bad_$(1)/check.log \
	  || { cat $(LOCKSTEP_DIR)/reference_bad_$(1)/check.log; exit 1; }
	cd $(BENCH_ROOT) && { ! $(LOCKSTEP_ELAB) $(LOCKSTEP_DIR)/reference_bad_$(1)/$(2)/*.sv tb/models/*.v --top $(4) \
	    > $(LOCKSTEP_DIR)/reference_bad_$(1)/elab.log 2>&1; } \
	  && grep -m 1 'lane_products' $(LOCKSTEP_DIR)/reference_bad_$(1)/elab.log \
	  || { grep -v 'warning:' $(LOCKSTEP_DIR)/reference_bad_$(1)/elab.log | tail -20; exit 1; }
endef

lockstep-reference-bad:
	$(call lockstep_reference_bad,1.0.2,release-1.0.2,lockstep_reference_edited.patch,r102_cpa_slice)
	$(call lockstep_reference_bad,1.3,release-1.3/rtl,lockstep_reference_1.3_edited.patch,r13_cpa_slice)

# release 1.2's fixtures with the last record of one run's vectors gone must be refused
lockstep-fixtures-bad:
	rm -rf $(LOCKSTEP_DIR)/fixtures_bad && mkdir -p $(LOCKSTEP_DIR)/fixtures_bad
	cp -r $(LOCKSTEP_FIXTURES) $(LOCKSTEP_DIR)/fixtures_bad/
	sed -i '$$d' $(LOCKSTEP_DIR)/fixtures_bad/release-1.2/workload.hex
	{ python3 $(BENCH_ROOT)/scripts/release_fixtures.py --check --folder $(LOCKSTEP_DIR)/fixtures_bad/release-1.2 \
	    > $(LOCKSTEP_DIR)/fixtures_bad/check.log 2>&1; test $$? -eq 1; } \
	  && grep 'differs: .*/workload.hex' $(LOCKSTEP_DIR)/fixtures_bad/check.log \
	  || { cat $(LOCKSTEP_DIR)/fixtures_bad/check.log; exit 1; }

# The netlist with its first two-input NAND in the host interface made a NOR must fail at least one
# held run, each failing run by a difference at a port. The first NAND of the whole netlist is not
# taken, because in the synthesized netlist it changes no port in any of the twelve runs.
lockstep-netlist-bad: lockstep-reference $(abspath $(LOCKSTEP_NETLIST))
	rm -rf $(LOCKSTEP_DIR)/netlist_bad_source && mkdir -p $(LOCKSTEP_DIR)/netlist_bad_source
	python3 $(BENCH_ROOT)/tests/cases/check_equiv_swap_gate.py $(abspath $(LOCKSTEP_NETLIST)) \
	  $(LOCKSTEP_DIR)/netlist_bad_source/cpa_slice.v u_host_if > $(LOCKSTEP_DIR)/netlist_bad_source/changed.txt
	echo "changed cell: $$(cat $(LOCKSTEP_DIR)/netlist_bad_source/changed.txt)"
	$(call lockstep_design,netlist_bad,$(LOCKSTEP_DIR)/netlist_bad_source/cpa_slice.v,)
	$(call lockstep_runs,netlist_bad,1.3,$(BENCH_ROOT),$(LOCKSTEP_BENCH_1.3),$(LOCKSTEP_PLUSARGS),netlist,,fail)
	grep -h 'LOCKSTEP difference on ' $(LOCKSTEP_DIR)/netlist_bad/*.log | head -1 | grep .
