ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_DIR = build/eco
ECO_SERIES ?= eco/series
ECO_SRC ?= $(ECO_DIR)/src
ECO_COPIED = rtl tb model tests design.json
ECO_SOURCES := $(shell cd $(ECO_ROOT) && find rtl tb model tests -type f -not -path '*/__pycache__/*') design.json
ECO_PATCHES := $(addprefix $(dir $(ECO_SERIES)),$(shell sed -e 's/\#.*//' $(ECO_SERIES) 2>/dev/null))
ECO_DESIGN ?= $(ECO_DIR)/design.json
ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-src-bad eco-synth

# patched copy
# Every patch of the series must apply exactly, so a patch written against
# another version of a file stops the copy rather than landing a line off.
eco-src: $(ECO_DESIGN)

# The copy's bench vectors are what its own model gives for its scenarios. The copy
# keeps its own design.json for the bench's make rules, which run inside it; the
# sign-off command reads the one beside it, whose paths start at the project root.
$(ECO_DESIGN): $(ECO_SERIES) $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	sed -e 's/#.*//' $(ECO_SERIES) | while read name; do \
	  test -z "$$name" && continue; \
	  echo "patch $$name"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(dir $(ECO_SERIES))$$name || exit 1; \
	done
	test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	cd $(ECO_SRC) && ls tests/cases/*.scn | xargs -P 4 -I {} sh -c \
	  'PYTHONPATH=model python3 -m cpa_model.vectors {} -o $$(dirname {})/$$(basename {} .scn).hex > /dev/null 2>&1 \
	   || { echo "vectors failed: {}"; exit 255; }'
	python3 scripts/eco_design.py $(ECO_SRC) -o $@

# a patch one context line away from its file must stop the copy
eco-src-bad:
	rm -f $(ECO_DIR)/src_bad.json
	{ $(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_DIR)/src_bad ECO_DESIGN=$(ECO_DIR)/src_bad.json \
	  ECO_SERIES=tests/cases/eco_series_bad > $(ECO_DIR)/src_bad.log 2>&1; test $$? -ne 0; } && \
	  grep -E '^Hunk #1 FAILED at [0-9]+' $(ECO_DIR)/src_bad.log && test ! -f $(ECO_DIR)/src_bad.json && \
	  echo "bad series refused, see $(ECO_DIR)/src_bad.log"

# synthesis of the patched copy, with the base's script and settings
ECO_SYN_DIR = $(ECO_DIR)/syn
ECO_NETLIST = $(ECO_ROOT)/$(ECO_SYN_DIR)/cpa_slice.v

eco-synth: $(ECO_NETLIST)

# the inner run names the same netlist through synth.mk, which then makes it
ifneq ($(abspath $(SYN_DIR)),$(abspath $(ECO_SYN_DIR)))
$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) SYN_RTL="$(ECO_RTL)"
endif

# registers whose next state changed
# The two synthesized netlists are compared register by register, as they stand
# and again with the data pins of eco/registers on inputs of their own: the
# first run must list exactly those registers, and the second must pass, so
# that every other register and output is proved unchanged.
ECO_CHANGES = $(ECO_DIR)/changes

eco-changes: $(ECO_CHANGES)/registers.txt

$(ECO_CHANGES)/registers.txt: $(SYN_NETLIST) $(ECO_NETLIST) eco/registers scripts/eco_cut.py tools/eqcheck/eco_changes.py \
  tools/eqcheck/layout.yaml $(SYN_KIT)
	rm -rf $(ECO_CHANGES) && mkdir -p $(ECO_CHANGES)/paired/in $(ECO_CHANGES)/cut/in
	cp $(SYN_NETLIST) $(ECO_CHANGES)/paired/in/gold.v
	cp $(ECO_NETLIST) $(ECO_CHANGES)/paired/in/net.v
	python3 scripts/eco_cut.py $(SYN_NETLIST) $(ECO_CHANGES)/cut/in/gold.v --registers eco/registers
	python3 scripts/eco_cut.py $(ECO_NETLIST) $(ECO_CHANGES)/cut/in/net.v --registers eco/registers
	for job in paired cut; do \
	  cp $(SYN_KIT) $(ECO_CHANGES)/$$job/in/; \
	  { sed -e "s|@LIBERTY@|$(SYN_EQ_LIBERTY)|" -e "s|@THREADS@|$(SYN_EQ_THREADS)|" tools/eqcheck/layout.yaml; \
	    echo "registers: paired"; } > $(ECO_CHANGES)/$$job/job.yaml; \
	  cd $$(cd $(ECO_CHANGES)/$$job && pwd -P) && { eqcheck --config job.yaml > run.log 2>&1; echo "$$job: exit $$?"; }; \
	  grep 'Verdict: ' run.log; cd $(ECO_ROOT); \
	done
	python3 tools/eqcheck/eco_changes.py $(ECO_CHANGES)/paired/report.json --cut $(ECO_CHANGES)/cut/report.json \
	  --expect eco/registers -o $@

# a list that leaves out a changed register must be refused, naming it
eco-changes-bad: $(ECO_CHANGES)/registers.txt
	sed 1d eco/registers > $(ECO_CHANGES)/registers_bad.txt
	{ python3 tools/eqcheck/eco_changes.py $(ECO_CHANGES)/paired/report.json --cut $(ECO_CHANGES)/cut/report.json \
	  --expect $(ECO_CHANGES)/registers_bad.txt -o $(ECO_CHANGES)/bad.txt > $(ECO_CHANGES)/bad.log 2>&1; test $$? -eq 1; } && \
	  grep -F "FAIL $$(head -1 eco/registers) differs and is not in" $(ECO_CHANGES)/bad.log && test ! -f $(ECO_CHANGES)/bad.txt

# their fan-in cones in the new netlist
ECO_CONES = $(ECO_ROOT)/$(ECO_DIR)/cones.tsv

$(ECO_CONES): $(ECO_CHANGES)/registers.txt $(ECO_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_NETLIST) --registers $< -o $@ \
	  --liberty $(SYN_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SYN_MACROS),$(SYN_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)

# the ECO on route-10's routed database, then fill, GDS and views as the base has them
ECO_FLOW = $(ECO_ROOT)/$(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/cpa_slice/base
ECO_LOGS = $(ECO_FLOW)/logs/sky130hd/cpa_slice/base
ECO_FINAL = $(ECO_ROOT)/$(ECO_DIR)/final
ECO_ANTENNA_ROUNDS = 5
ECO_FLOW_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_FLOW) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco eco-changes eco-changes-bad eco-layout eco-final eco-views eco-report eco-checks eco-signoff

eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_CONES) $(addprefix $(FLOW_SCRIPTS_DIR)/,eco.tcl pre_global_route.tcl \
  padding.tcl clock_layers.tcl)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_BASE_DB=$(FLOW_RESULTS)/5_route.odb ECO_SDC=$(FLOW_SDC) ECO_CONES=$(ECO_CONES) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	grep -q 'FLW-1119' $(ECO_LOGS)/5_5_eco.log
	grep -E 'FLW-11(07|08|12)' $(ECO_LOGS)/5_5_eco.log

ECO_FINISHED = $(addprefix $(ECO_RESULTS)/6_final.,odb def v sdc)

$(ECO_FINISHED) &: $(ECO_RESULTS)/5_route.odb $(FLOW_SCRIPTS_DIR)/fill.json
	$(ECO_FLOW_MAKE) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(SRAM_VIEWS)/sky130hd.lyt
	$(ECO_FLOW_MAKE) do-gds

ECO_FINAL_FILES = $(addprefix $(ECO_FINAL)/cpa_slice.,odb def v sdc gds)
eco-final: $(ECO_FINAL_FILES)

$(ECO_FINAL_FILES) &: $(ECO_FINISHED) $(ECO_RESULTS)/6_final.gds $(FLOW_SCRIPTS_DIR)/gds_pins.py
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/cpa_slice.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cpa_slice.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cpa_slice.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/cpa_slice.sdc
	python3 $(FLOW_SCRIPTS_DIR)/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/cpa_slice.gds cpa_slice

ECO_VIEW_FILES = $(addprefix $(ECO_FINAL)/,views.sdc cpa_slice.lef \
  $(foreach corner,slow fast typical,cpa_slice_$(corner).lib cpa_slice_$(corner).spef))
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_FILES) &: $(ECO_FINAL)/cpa_slice.odb $(PROJECT_ROOT)/constraints/func.sdc \
  $(FLOW_SCRIPTS_DIR)/views.tcl $(FLOW_SCRIPTS_DIR)/abstract.tcl $(SRAM_COPIES)
	grep -v -e set_driving_cell -e set_timing_derate $(PROJECT_ROOT)/constraints/func.sdc > $(ECO_FINAL)/views.sdc
	cd $(ECO_FINAL) && for view in $(VIEW_CORNERS); do \
	  corner=$${view%%:*}; rest=$${view#*:}; library=$${rest%%:*}; rules=$${rest#*:}; \
	  VIEW_CORNER=$$corner VIEW_SCRIPTS=$(PROJECT_ROOT)/flow VIEW_DB=cpa_slice.odb VIEW_SDC=views.sdc VIEW_OUT=$(ECO_FINAL) \
	  VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$library.lib $(wildcard $(SRAM_VIEWS)/*_TT_1p8V_25C.lib)" \
	  VIEW_RULES=$(RC_RULES).$$rules.calibre VIEW_WRITE_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(ROUTER) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/flow/views.tcl \
	  > $(ECO_LOGS)/7_views_$$corner.log || exit 1; done
	ls -l $(ECO_FINAL)

eco: eco-final eco-views

# timing of the ECO layout in both modes at both corners, from its own extraction
eco-report: $(ECO_FINAL)/cpa_slice.odb $(ECO_FINAL)/cpa_slice_slow.spef $(ECO_FINAL)/cpa_slice_fast.spef $(SRAM_COPIES)
	cd $(ECO_RESULTS) && for mode in func shift; do \
	  REPORT_DB=$(ECO_FINAL)/cpa_slice.odb REPORT_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc REPORT_MODE=$$mode \
	  REPORT_PARASITICS=$(ECO_FINAL) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
	  $(PROJECT_ROOT)/flow/report_timing.tcl > $(ECO_LOGS)/final_timing_$$mode.log || exit 1; \
	  grep '^timing ' $(ECO_LOGS)/final_timing_$$mode.log; done

# the project's checks of the base layout, run on the ECO layout
ECO_CHECKS_DIR = $(ECO_ROOT)/$(ECO_DIR)/checks
ECO_HANDOFF_DIR = $(ECO_ROOT)/$(ECO_DIR)/handoff
ECO_CHECKS = eco-check-feed eco-compliance eco-scan-shift eco-clock-report eco-compare-views eco-four-copies \
  eco-lef-abstract eco-equiv-layout
.PHONY: $(ECO_CHECKS)

eco-check-feed: $(ECO_FINAL)/cpa_slice.def
	$(MAKE) --no-print-directory check-feed check-feed-bad FEED_DEF=$(ECO_FINAL)/cpa_slice.def

eco-compliance: $(ECO_FINAL)/cpa_slice.def
	$(MAKE) --no-print-directory compliance CHECKS_LAYOUT=$(ECO_FINAL)/cpa_slice.def CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-shift: $(ECO_FINAL)/cpa_slice.def
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_LAYOUT=$(ECO_FINAL)/cpa_slice.def CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-clock-report: $(ECO_FINAL)/cpa_slice.odb $(ECO_FINAL)/cpa_slice_slow.spef
	CLOCK_DB=$(ECO_FINAL)/cpa_slice.odb CLOCK_SPEF=$(ECO_FINAL)/cpa_slice_slow.spef \
	  $(MAKE) --no-print-directory clock-report FLOW_LOGS=$(ECO_LOGS)

eco-compare-views: $(ECO_VIEW_FILES)
	$(MAKE) --no-print-directory compare-views HANDOFF_VIEWS=$(ECO_FINAL) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-four-copies: $(ECO_VIEW_FILES)
	$(MAKE) --no-print-directory four-copies four-copies-bad TRIAL_LEF=$(ECO_FINAL)/cpa_slice.lef \
	  TRIAL_BLOCK_DEF=$(ECO_FINAL)/cpa_slice.def HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-lef-abstract: $(ECO_VIEW_FILES)
	mkdir -p $(ECO_HANDOFF_DIR)
	$(MAKE) --no-print-directory lef-abstract lef-abstract-bad ABSTRACT_LEF=$(ECO_FINAL)/cpa_slice.lef ABSTRACT_DIR=$(ECO_HANDOFF_DIR)

eco-equiv-layout: $(ECO_FINAL)/cpa_slice.v $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv-layout equiv-layout-bad LAYOUT_NETLIST=$(ECO_FINAL)/cpa_slice.v \
	  SYN_DIR=$(ECO_SYN_DIR) SYN_RTL="$(ECO_RTL)"

eco-checks: eco $(FINAL_FILES)
	status=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	  echo "ECO project checks $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; exit $$status

# The ECO from a clean checkout after the base, its own checks and bad cases,
# then the sign-off command on its configuration. The exit code is 0 exactly
# when every project check passed; the verdict is the command's own last line.
ECO_CONFIG = signoff/cpa_slice_eco.toml

eco-signoff: eco $(FINAL_FILES)
	status=0; $(MAKE) -k --no-print-directory eco-src-bad eco-changes-bad eco-checks || status=1; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES); verdict=$$?; \
	  echo "ECO sign-off command exit $$verdict; ECO project checks $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	  exit $$status

# the power breakdown of the ECO's sign-off run
eco-power-checks:
	$(MAKE) --no-print-directory power-checks POWER_NETLIST=$(ECO_FINAL)/cpa_slice.v POWER_DEF=$(ECO_FINAL)/cpa_slice.def \
	  POWER_RUN=build/signoff/cpa_slice_eco POWER_LIMITS=signoff/cpa_slice_eco.limits.toml POWER_DIR=$(ECO_DIR)/power

# release 1.3's bench on the patched copy: the model's self-test, the sign-off command's bench, mutant and
# coverage groups, the bench's bad cases inside the copy, and the lockstep of the copy's RTL with release 1.0.2
# on release 1.2's held bench and vectors
.PHONY: eco-model eco-ci-signoff eco-bench-bad eco-lockstep eco-power-checks

eco-model: $(ECO_DESIGN)
	cd $(ECO_SRC) && PYTHONPATH=model $(PYTHON) -m cpa_model.selftest

eco-ci-signoff: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-eco-ci

eco-bench-bad: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -f tools/bench.mk BENCH_ROOT=$(abspath $(ECO_SRC)) \
	  tx-hold-bad reset-return-bad reset-edge-bad reset-sequence-bad r1-case

eco-lockstep: $(ECO_DESIGN) lockstep-reference
	$(call lockstep_runs,eco,$(abspath $(ECO_SRC)),$(LOCKSTEP_PLUSARGS),0)
