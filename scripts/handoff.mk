HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
FLOW_HOME ?= /opt/orfs/flow
TRIAL_LEF ?= $(HANDOFF_ROOT)/build/flow/final/cpa_slice.lef
TRIAL_TECH ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
TRIAL_BLOCK_DEF ?= $(HANDOFF_ROOT)/build/flow/final/cpa_slice.def
TRIAL_SRAM_LEFS ?= $(wildcard $(HANDOFF_ROOT)/build/kit/sky130_sram_*.lef)
TRIAL = TRIAL_TECH_LEF=$(TRIAL_TECH) TRIAL_BLOCK_LEF=$(TRIAL_LEF) \
  TRIAL_BLOCK_DEF=$(TRIAL_BLOCK_DEF) TRIAL_SRAM_LEFS="$(TRIAL_SRAM_LEFS)" \
  openroad -exit -no_init -threads 4 $(HANDOFF_ROOT)/scripts/four_copies.tcl

.PHONY: four-copies four-copies-bad

# four copies of the abstract on a test die
four-copies: $(TRIAL_LEF) $(TRIAL_BLOCK_DEF) $(SRAM_COPIES)
	mkdir -p $(HANDOFF_DIR)
	TRIAL_DEF=$(HANDOFF_DIR)/four_copies.def $(TRIAL) > $(HANDOFF_DIR)/four_copies.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(HANDOFF_DIR)/four_copies.log; \
	  test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(HANDOFF_DIR)/four_copies.log

# slice1 off the 3.68 um pitch must turn the grid check of slice1 from PASS to
# FAIL and leave every other verdict as the plain trial gives it
four-copies-bad: $(TRIAL_LEF) $(TRIAL_BLOCK_DEF) $(SRAM_COPIES)
	mkdir -p $(HANDOFF_DIR)
	$(TRIAL) > $(HANDOFF_DIR)/four_copies_plain.log 2>&1; \
	  grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(HANDOFF_DIR)/four_copies_plain.log
	{ TRIAL_CASE=$(HANDOFF_ROOT)/tests/cases/four_copies_off_grid.tcl $(TRIAL) > $(HANDOFF_DIR)/four_copies_bad.log 2>&1; \
	  test $$? -eq 1; } && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(HANDOFF_DIR)/four_copies_bad.log
	cd $(HANDOFF_DIR) && \
	  grep -E '^(PASS|FAIL) ' four_copies_plain.log | cut -d' ' -f1-3 | sort > four_copies_plain.verdicts && \
	  grep -E '^(PASS|FAIL) ' four_copies_bad.log | cut -d' ' -f1-3 | sort > four_copies_bad.verdicts && \
	  test "$$(cut -d' ' -f2-3 four_copies_plain.verdicts | sort)" = "$$(cut -d' ' -f2-3 four_copies_bad.verdicts | sort)" && \
	  test "$$(comm -13 four_copies_plain.verdicts four_copies_bad.verdicts)" = "FAIL grid slice1" && \
	  test "$$(comm -23 four_copies_plain.verdicts four_copies_bad.verdicts)" = "PASS grid slice1" && \
	  grep '^FAIL grid slice1 ' four_copies_bad.log && \
	  echo "bad case rejected by the grid check of slice1 alone, see $(HANDOFF_DIR)/four_copies_bad.log"

POWER_NETLIST ?= build/flow/final/cpa_slice.v
POWER_DEF ?= build/flow/final/cpa_slice.def
POWER_RUN ?= build/signoff/cpa_slice
POWER_LIMITS ?= signoff/cpa_slice.limits.toml
POWER_DIR ?= build/power
BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --report $(POWER_RUN)/report.json \
  --netlist $(POWER_NETLIST) --def $(POWER_DEF) --limits $(POWER_LIMITS)

.PHONY: power-breakdown power-breakdown-bad

# power of the sign-off power run by group of cells
power-breakdown:
	mkdir -p $(POWER_DIR)
	set -o pipefail; $(BREAKDOWN) --table $(POWER_RUN)/power/instances.tsv \
	  --summary $(POWER_DIR)/breakdown.json 2>&1 | tee $(POWER_DIR)/breakdown.txt

# a garbled line and one instance 1 mW higher must each fail, for that reason
power-breakdown-bad: power-breakdown
	$(PYTHON) tests/cases/power_breakdown_bad.py $(POWER_RUN)/power/instances.tsv $(POWER_DIR)/bad
	{ $(BREAKDOWN) --table $(POWER_DIR)/bad/garbled.tsv > $(POWER_DIR)/bad/garbled.log 2>&1; test $$? -eq 1; } && \
	  grep -E '^FAIL .*garbled\.tsv: line 1000 is not parsed' $(POWER_DIR)/bad/garbled.log
	{ $(BREAKDOWN) --table $(POWER_DIR)/bad/shifted.tsv > $(POWER_DIR)/bad/shifted.log 2>&1; test $$? -eq 1; } && \
	  grep -E '^FAIL total .* differs from the report.s power_mw .* by \+1\.000 mW$$' $(POWER_DIR)/bad/shifted.log
	@echo "both bad tables rejected, see $(POWER_DIR)/bad"

ABSTRACT_LEF ?= build/flow/final/cpa_slice.lef
ABSTRACT_REF ?= tests/cases/lef_abstract_1.0.2.txt
ABSTRACT_DIR ?= build/handoff
ABSTRACT = $(PYTHON) scripts/lef_abstract.py

.PHONY: lef-abstract lef-abstract-bad

# the abstract's pins, openings and straps against release 1.0.2
lef-abstract:
	$(ABSTRACT) $(ABSTRACT_LEF) --check $(ABSTRACT_REF) -o $(ABSTRACT_DIR)/lef_abstract.txt

# clk moved by 0.005 um must fail, naming clk
lef-abstract-bad: lef-abstract
	$(PYTHON) tests/cases/lef_abstract_bad.py $(ABSTRACT_LEF) $(ABSTRACT_DIR)/lef_abstract_bad/cpa_slice.lef clk
	{ $(ABSTRACT) $(ABSTRACT_DIR)/lef_abstract_bad/cpa_slice.lef --check $(ABSTRACT_REF) \
	  > $(ABSTRACT_DIR)/lef_abstract_bad/check.log 2>&1; test $$? -eq 1; }; status=$$?; \
	  cat $(ABSTRACT_DIR)/lef_abstract_bad/check.log; test $$status -eq 0 && \
	  grep -Eq '^FAIL .* differs from .* first at pin clk$$' $(ABSTRACT_DIR)/lef_abstract_bad/check.log && \
	  grep -Eq '^-pin clk INPUT SIGNAL met4 1669\.190 ' $(ABSTRACT_DIR)/lef_abstract_bad/check.log && \
	  grep -Eq '^\+pin clk INPUT SIGNAL met4 1669\.195 ' $(ABSTRACT_DIR)/lef_abstract_bad/check.log
	@echo "moved pin clk rejected, see $(ABSTRACT_DIR)/lef_abstract_bad/check.log"
