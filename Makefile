SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/cpa_slice.toml
SCENARIOS := $(wildcard tests/cases/*.scn)
VECTORS := $(SCENARIOS:.scn=.hex)
export PYTHONPATH := $(CURDIR)/model

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/bench.mk
include tools/lockstep.mk
include tools/handoff.mk
include scripts/handoff.mk

.PHONY: power-checks ci-equiv-layout feed-points ci-feed check-feed check-feed-bad help model vectors check-vectors bench ci ci-signoff early floorplan-checks project-checks signoff handoff gds netlist lef liberty spef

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
	@echo "make handoff     GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/final"
	@echo "make lockstep    the RTL at every output port and clock edge against release 1.0.2 on release 1.2's twelve runs,"
	@echo "                 and against release 1.3 on the twelve held runs and the 100 MHz grade's twelve"
	@echo "make lockstep-netlist  the netlist (LOCKSTEP_NETLIST, default the final one) against release 1.3 on both sets"
	@echo "make power-breakdown  power of the last sign-off run by group, gated and ungated registers by unit"
	@echo "make lef-abstract     the LEF abstract against release 1.0.2's (outline, pins, openings, straps)"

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

# sign-off command, by part
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-ci

early: $(PLACED_DEF) $(SRAM_COPIES)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES)

floorplan-checks: flow-check flow-check-bad

project-checks: check-feed check-feed-bad checks scan-shift-bad xprop-bad compliance-bad check-cnv-ports check-cnv-ports-bad clock-report clock-report-bad \
  compare-views four-copies four-copies-bad lef-abstract lef-abstract-bad

# the breakdown reads the sign-off command's power report, so these run after it
power-checks: power-breakdown power-breakdown-bad

CI_STEPS := model check-vectors ci-signoff tx-hold-bad reset-return-bad reset-edge-bad reset-sequence-bad r1-case lockstep lockstep-bad synth equiv kit flow-import flow-floorplan flow-place flow-def early floorplan-checks ci-feed checks ci-equiv-layout scan-shift-bad xprop-bad compliance-bad check-cnv-ports-bad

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
signoff: synth equiv kit flow-import flow-floorplan flow-place flow-def flow-cts flow-grt flow-route flow-final flow-views flow-report
	status=0; $(MAKE) -k equiv-layout equiv-layout-bad lockstep lockstep-bad lockstep-netlist lockstep-netlist-bad project-checks || status=1; \
	  signoff run $(CONFIG) -j $(SIGNOFF_CORES); verdict=$$?; \
	  $(MAKE) -k power-checks || status=1; \
	  echo "sign-off command exit $$verdict; project checks $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	  exit $$status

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
