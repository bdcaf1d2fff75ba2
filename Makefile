SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/cpa_slice.toml
GRADE_CONFIG := signoff/cpa_slice_100mhz.toml
SCENARIOS := $(wildcard tests/cases/*.scn)
VECTORS := $(SCENARIOS:.scn=.hex)
export PYTHONPATH := $(CURDIR)/model

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/bench.mk
include tools/lockstep.mk
include tools/mend_port.mk
include tools/mend_queue.mk
include tools/handoff.mk
include scripts/handoff.mk
include scripts/queue.mk

.PHONY: vectors-100mhz check-vectors-100mhz design-100mhz check-design-100mhz check-design-100mhz-bad
.PHONY: ci-signoff-100mhz power-checks ci-equiv-layout feed-points ci-feed check-feed check-feed-bad help model vectors check-vectors bench ci ci-signoff early floorplan-checks project-checks signoff handoff gds netlist lef liberty spef

# Targets run one at a time, in the order of a serial run, whatever -j is
# given. Each tool takes the threads that its own variable sets (FLOW_CORES,
# SIGNOFF_CORES and the like), and side by side they would multiply.
.NOTPARALLEL:

# a failed step must not leave a file that a later run takes as up to date
.DELETE_ON_ERROR:

help:
	@echo "make ci          the continuous-integration run (model, bench, synthesis, flow to placement, checks)"
	@echo "make signoff     every level from a clean checkout to GDS, then the sign-off command and the project checks"
	@echo "make model       the reference model's self-test"
	@echo "make vectors     regenerate the bench vectors from the scenarios"
	@echo "make vectors-100mhz  regenerate the 100 MHz grade's scenarios and vectors"
	@echo "make grade-flush     the grade's six worst flush sequences on the RTL at 9.95 ns, judged against the flush term"
	@echo "make flush-80mhz     five 80 MHz flush sequences beyond the bench's term, on the RTL, judged against the flush term"
	@echo "make take-order-case queue-drop-case  the take order and the queue depth, mended and undone, in the held bench"
	@echo "make lanes3-drop-case  three lanes under recurring strobe restarts in the held bench set to three lanes, against fb1a7c5"
	@echo "make pair-beta-bad  three lanes in two states from random starts: the RTL passes, and with a pair's rotation angle never loaded it fails"
	@echo "make queue-occupancy  worst queue occupancy of two and of three lanes over every legal input, against the RTL's depth"
	@echo "make handoff     GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/final"
	@echo "make lockstep    the RTL at every output port and clock edge against release 1.0.2 on release 1.2's twelve runs,"
	@echo "                 and against release 1.3 on the twelve held runs and the 100 MHz grade's twelve"
	@echo "make lockstep-netlist  the netlist (LOCKSTEP_NETLIST, default the final one) against release 1.3 on both sets"
	@echo "make power-breakdown  power of the last sign-off run by group, gated and ungated registers by unit"
	@echo "make lef-abstract     the LEF abstract against release 1.0.2's (outline, pins, openings, straps)"
	@echo "make utilization      routed utilization of the final layout against 46%, kept as a listed miss"

# reference model
model:
	$(PYTHON) -m cpa_model.selftest

tests/cases/%.hex: tests/cases/%.scn $(wildcard model/cpa_model/*.py)
	$(PYTHON) -m cpa_model.vectors $< -o $@

vectors: $(VECTORS)

# the committed vectors must be what the model gives for the committed scenarios
check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	for scenario in $(SCENARIOS); do \
	  name=$$(basename $$scenario .scn); \
	  $(PYTHON) -m cpa_model.vectors $$scenario -o build/vectors/$$name.hex || exit 1; \
	  cmp <(tail -n +2 build/vectors/$$name.hex) <(tail -n +2 tests/cases/$$name.hex) || { echo "stale vectors: $$name"; exit 1; }; \
	done
	@echo "$(words $(SCENARIOS)) passed, 0 failed"

# The 100 MHz grade's vectors are generated. Its bench runs clk at 9.95 ns, where each host edge comes 0.1 ns
# later in the clk period than the one before. The reset runs take scenarios drawn again clear of those edges,
# and the other nine share the release's scenarios.
GRADE := tests/cases/grade-100mhz
GRADE_PERIODS := --core-period 9.95 --host-period 20
GRADE_DRAWN := core_reset host_reset reset_overlap
GRADE_SHARED := $(filter-out $(GRADE_DRAWN),$(notdir $(SCENARIOS:.scn=)))
GRADE_VECTORS := $(addprefix $(GRADE)/,$(addsuffix .hex,$(GRADE_DRAWN) $(GRADE_SHARED)))

$(GRADE)/reset_overlap.scn: tests/cases/reset_overlap.py tests/cases/reset_sequences.py $(wildcard model/cpa_model/*.py)
	$(PYTHON) tests/cases/reset_overlap.py $(GRADE_PERIODS) -o $@
	$(PYTHON) tests/cases/reset_sequences.py reset_overlap $(GRADE_PERIODS) --scenario $@ -o $@

$(GRADE)/core_reset.scn $(GRADE)/host_reset.scn: $(GRADE)/%.scn: tests/cases/%.scn tests/cases/reset_sequences.py \
  $(wildcard model/cpa_model/*.py)
	$(PYTHON) tests/cases/reset_sequences.py $* $(GRADE_PERIODS) -o $@

$(addprefix $(GRADE)/,$(addsuffix .hex,$(GRADE_DRAWN))): $(GRADE)/%.hex: $(GRADE)/%.scn $(wildcard model/cpa_model/*.py)
	$(PYTHON) -m cpa_model.vectors $< $(GRADE_PERIODS) -o $@

$(addprefix $(GRADE)/,$(addsuffix .hex,$(GRADE_SHARED))): $(GRADE)/%.hex: tests/cases/%.scn $(wildcard model/cpa_model/*.py)
	$(PYTHON) -m cpa_model.vectors $< $(GRADE_PERIODS) -o $@

vectors-100mhz: $(GRADE_VECTORS)

# the committed scenarios and vectors of the grade must be what the generators give
check-vectors-100mhz:
	rm -rf build/vectors-100mhz && mkdir -p build/vectors-100mhz
	$(PYTHON) tests/cases/reset_overlap.py $(GRADE_PERIODS) -o build/vectors-100mhz/reset_overlap.scn
	$(PYTHON) tests/cases/reset_sequences.py reset_overlap $(GRADE_PERIODS) --scenario build/vectors-100mhz/reset_overlap.scn \
	  -o build/vectors-100mhz/reset_overlap.scn
	for name in core_reset host_reset; do \
	  $(PYTHON) tests/cases/reset_sequences.py $$name $(GRADE_PERIODS) -o build/vectors-100mhz/$$name.scn || exit 1; \
	done
	for name in $(GRADE_DRAWN); do \
	  cmp build/vectors-100mhz/$$name.scn $(GRADE)/$$name.scn || { echo "stale scenario: $$name"; exit 1; }; \
	done
	for name in $(GRADE_DRAWN) $(GRADE_SHARED); do \
	  scenario=tests/cases/$$name.scn; \
	  case " $(GRADE_DRAWN) " in *" $$name "*) scenario=build/vectors-100mhz/$$name.scn;; esac; \
	  $(PYTHON) -m cpa_model.vectors $$scenario $(GRADE_PERIODS) -o build/vectors-100mhz/$$name.hex || exit 1; \
	  cmp <(tail -n +2 build/vectors-100mhz/$$name.hex) <(tail -n +2 $(GRADE)/$$name.hex) || { echo "stale vectors: $$name"; exit 1; }; \
	done
	@echo "$(words $(GRADE_VECTORS)) passed, 0 failed"

# the grade's design description is generated from the release's
design-100mhz: design_100mhz.json

design_100mhz.json: design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py design.json -o $@

check-design-100mhz:
	$(PYTHON) scripts/grade_design.py design.json --check design_100mhz.json

# a description that keeps the release's clk period must be refused
check-design-100mhz-bad:
	rm -rf build/checks/design_100mhz_bad && mkdir -p build/checks/design_100mhz_bad
	cp design_100mhz.json build/checks/design_100mhz_bad/
	patch --fuzz=0 -p1 -d build/checks/design_100mhz_bad < tests/cases/design_100mhz_release_period.patch
	{ $(PYTHON) scripts/grade_design.py design.json --check build/checks/design_100mhz_bad/design_100mhz.json \
	  > build/checks/design_100mhz_bad/check.log 2>&1; test $$? -ne 0; } && grep '^FAIL .* (first at line 41)' build/checks/design_100mhz_bad/check.log

# The judge of the grade's flush returns, seen to fail for its own reason on each bad input: the bench's
# 15 H term in place of the interface's 19 H on the six runs, a table with two verdicts turned, a return off the
# model's edge, a line cut short and a log without its verdict.
FLUSH_BAD := tests/cases/release-2.0/grade_flush_bad
FLUSH_JUDGE = $(PYTHON) scripts/flush_returns.py --scenarios tests/cases/release-2.0 $(GRADE_PERIODS)

.PHONY: grade-flush-bad
grade-flush-bad: grade-flush
	rm -rf build/grade-flush-bad && mkdir -p build/grade-flush-bad
	{ $(FLUSH_JUDGE) --logs build/grade-flush --host-periods 15 $(FLUSH_NAMES) > build/grade-flush-bad/15h.txt 2>&1; \
	  test $$? -eq 1; } && ! grep -q Traceback build/grade-flush-bad/15h.txt && \
	  diff <(grep '^FAIL' build/grade-flush-bad/15h.txt) $(FLUSH_BAD)/15h.txt || { cat build/grade-flush-bad/15h.txt; exit 1; }
	{ $(FLUSH_JUDGE) --logs build/grade-flush --expected $(FLUSH_BAD)/verdicts.csv $(FLUSH_NAMES) \
	  > build/grade-flush-bad/verdicts.txt 2>&1; test $$? -eq 1; } && ! grep -q Traceback build/grade-flush-bad/verdicts.txt && \
	  diff <(grep '^FAIL' build/grade-flush-bad/verdicts.txt) $(FLUSH_BAD)/verdicts.txt || { cat build/grade-flush-bad/verdicts.txt; exit 1; }
	for case in edge garbled truncated; do \
	  { $(FLUSH_JUDGE) --logs $(FLUSH_BAD)/$$case grade_flush_6 > build/grade-flush-bad/$$case.txt 2>&1; test $$? -eq 1; } && \
	    ! grep -q Traceback build/grade-flush-bad/$$case.txt && \
	    diff <(grep '^FAIL' build/grade-flush-bad/$$case.txt) $(FLUSH_BAD)/$$case.txt || { cat build/grade-flush-bad/$$case.txt; exit 1; }; \
	done
	@grep -h '^FAIL' $(addprefix build/grade-flush-bad/,15h.txt verdicts.txt edge.txt garbled.txt truncated.txt)
	@echo "5 bad inputs failed for their reasons"

# The same judge on five 80 MHz flush sequences: the bench's 15 H term in place of 19 H, which
# must give exactly the bench's five misses, and a table with two verdicts turned.
FLUSH_80_BAD := tests/cases/flush-80mhz/bad
FLUSH_80_JUDGE = $(PYTHON) scripts/flush_returns.py --scenarios tests/cases/flush-80mhz --core-period 12.5 --host-period 20 \
  --logs build/flush-80mhz

.PHONY: flush-80mhz-bad
flush-80mhz-bad: flush-80mhz
	rm -rf build/flush-80mhz-bad && mkdir -p build/flush-80mhz-bad
	{ $(FLUSH_80_JUDGE) --host-periods 15 $(FLUSH_80_NAMES) > build/flush-80mhz-bad/15h.txt 2>&1; test $$? -eq 1; } && \
	  ! grep -q Traceback build/flush-80mhz-bad/15h.txt && \
	  diff <(grep '^FAIL' build/flush-80mhz-bad/15h.txt) $(FLUSH_80_BAD)/15h.txt || { cat build/flush-80mhz-bad/15h.txt; exit 1; }
	{ $(FLUSH_80_JUDGE) --expected $(FLUSH_80_BAD)/verdicts.csv $(FLUSH_80_NAMES) > build/flush-80mhz-bad/verdicts.txt 2>&1; \
	  test $$? -eq 1; } && ! grep -q Traceback build/flush-80mhz-bad/verdicts.txt && \
	  diff <(grep '^FAIL' build/flush-80mhz-bad/verdicts.txt) $(FLUSH_80_BAD)/verdicts.txt || { cat build/flush-80mhz-bad/verdicts.txt; exit 1; }
	@grep -h '^FAIL' $(addprefix build/flush-80mhz-bad/,15h.txt verdicts.txt)
	@echo "2 bad inputs failed for their reasons"

# sign-off command, by part
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-ci

# the 100 MHz grade's bench on its own vectors at 9.95 ns
ci-signoff-100mhz:
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-ci-100mhz

early: $(PLACED_DEF) $(SRAM_COPIES)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff-early
	signoff run $(GRADE_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff-early-100mhz

floorplan-checks: flow-check flow-check-bad

project-checks: check-feed check-feed-bad checks scan-shift-bad xprop-bad compliance-bad utilization utilization-bad check-cnv-ports check-cnv-ports-bad clock-report clock-report-80mhz clock-report-bad \
  compare-views four-copies four-copies-bad lef-abstract lef-abstract-bad

# the clock report at 80 MHz, where the port registers' bound is 0.25 ns
.PHONY: clock-report-80mhz
clock-report-80mhz:
	$(MAKE) --no-print-directory clock-report CLOCK_SDC=$(CURDIR)/constraints/func.sdc CLOCK_LOG=clock_report_80mhz

# the breakdown reads the sign-off command's power report, so these run after it
power-checks: power-breakdown power-breakdown-bad
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/cpa_slice_100mhz \
	  POWER_LIMITS=signoff/cpa_slice_100mhz.limits.toml POWER_DIR=build/power-100mhz

CI_STEPS := model check-vectors check-vectors-100mhz check-design-100mhz check-design-100mhz-bad ci-signoff ci-signoff-100mhz tx-hold-bad reset-return-bad reset-edge-bad reset-sequence-bad s1-case port-write-case port-access-sweep port-access-sweep-bad take-order-case queue-drop-case flagged-theta-case lanes3-drop-case pair-beta-bad queue-occupancy queue-occupancy-bad grade-flush-bad flush-80mhz-bad lockstep lockstep-bad synth equiv kit flow-import flow-floorplan flow-place flow-def early floorplan-checks ci-feed checks ci-equiv-layout scan-shift-bad xprop-bad compliance-bad check-cnv-ports-bad

# in CI the placed netlist, with its scan chains, stands in for the routed one
ci-equiv-layout: $(CHECKS_DIR)/scan/cpa_slice.v
	$(MAKE) equiv-layout equiv-layout-bad LAYOUT_NETLIST=$(CHECKS_DIR)/scan/cpa_slice.v

# the bad cases print their own failing counts, so the run closes with its own line
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off from a clean checkout. The routed netlist's equivalence, the
# project checks, the sign-off command and the power breakdown all run, whatever
# one of them gives. The exit code is 0 exactly when every project check passed;
# the sign-off command's verdict is its own last line, and only SIGNOFF PASS
# signs the block off.
# Both configurations sign off the one layout: the specification's limits at
# 80 MHz and the grade's at 100 MHz, each with its own verdict.
signoff: synth equiv kit flow-import flow-floorplan flow-place flow-def flow-cts flow-grt flow-route flow-final flow-views
	status=0; $(MAKE) -k flow-report flow-report-80mhz equiv-layout equiv-layout-bad lockstep lockstep-bad lockstep-netlist lockstep-netlist-bad project-checks || status=1; \
	  signoff run $(CONFIG) -j $(SIGNOFF_CORES); verdict=$$?; \
	  signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES); grade_verdict=$$?; \
	  $(MAKE) -k power-checks || status=1; \
	  echo "sign-off command exit $$verdict at 80 MHz, $$grade_verdict at 100 MHz; project checks $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	  exit $$status

.PHONY: flow-report-80mhz
flow-report-80mhz:
	$(MAKE) --no-print-directory flow-report REPORT_GRADE=

# hand-off views in build/flow/final: GDS, netlist and SDC, then LEF, Liberty and SPEF per corner;
# then the models against the layout, the four-copy trial and its bad case, and the rule report
gds netlist: flow-final
lef liberty spef: flow-views
handoff: flow-final flow-views compare-views four-copies four-copies-bad compliance

# feed points of the drop analysis, from the layout's straps, which the
# floorplan fixes, so CI compares them on the placed layout
FEED_DEF ?= build/flow/final/cpa_slice.def
feed-points: $(abspath $(FEED_DEF))
	$(PYTHON) scripts/feed_points.py $(FEED_DEF) -o signoff/cpa_slice.feed.toml

check-feed: $(abspath $(FEED_DEF))
	$(PYTHON) scripts/feed_points.py $(FEED_DEF) --check signoff/cpa_slice.feed.toml

# a committed file with one feed point gone must be refused
ci-feed: $(PLACED_DEF)
	$(MAKE) check-feed check-feed-bad FEED_DEF=$(PLACED_DEF)

check-feed-bad: $(abspath $(FEED_DEF))
	mkdir -p build/checks
	sed '5d' signoff/cpa_slice.feed.toml > build/checks/feed_bad.toml
	{ $(PYTHON) scripts/feed_points.py $(FEED_DEF) --check build/checks/feed_bad.toml > build/checks/feed_bad.log 2>&1; \
	  test $$? -ne 0; } && grep 'lines differ' build/checks/feed_bad.log
