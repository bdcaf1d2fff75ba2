CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR = $(CHECKS_ROOT)/build/checks
CHECKS_THREADS = 3
CHECKS_SEED = 1
FLOW_HOME ?= /opt/orfs/flow

# the routed layout once it exists, the placed database until then
CHECKS_PLACED = $(CHECKS_ROOT)/build/flow/results/sky130hd/cpa_slice/base/3_place
CHECKS_LAYOUT ?= $(firstword $(wildcard $(CHECKS_ROOT)/build/flow/final/cpa_slice.def) $(CHECKS_PLACED).odb)
CHECKS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(wildcard $(CHECKS_ROOT)/build/kit/*.lef)
CHECKS_ROUTER = laypnr -exit -no_init -threads $(CHECKS_THREADS)

CHECKS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_MODELS = $(CHECKS_CELLS)/primitives.v $(CHECKS_CELLS)/sky130_fd_sc_hd.v \
  $(wildcard $(CHECKS_ROOT)/tb/models/*.v)
CHECKS_RTL := $(shell cd $(CHECKS_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_NETLIST ?= $(CHECKS_ROOT)/build/syn/cpa_slice.v

# the cell models run with a unit delay on every storage element, so that a flop
# behind a clock gate never sees data that changed on the same edge
CHECKS_SIM = poppy sim --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(CHECKS_MODELS)

.PHONY: checks scan-shift scan-shift-bad xprop xprop-bad compliance compliance-bad reset-release-probe link-edges-probe

checks: scan-shift xprop compliance

# scan shift through every chain of the layout's netlist
$(CHECKS_DIR)/scan/cpa_slice.v: $(CHECKS_LAYOUT) $(CHECKS_ROOT)/tests/scan/write_netlist.tcl $(SRAM_COPIES)
	mkdir -p $(@D)
	CHECKS_DESIGN=$(CHECKS_LAYOUT) CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_NETLIST=$@ \
	  $(CHECKS_ROUTER) $(CHECKS_ROOT)/tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

scan-shift: $(CHECKS_DIR)/scan/cpa_slice.v
	cd $(CHECKS_DIR)/scan && { \
	  python3 $(CHECKS_ROOT)/tests/scan/trace_chains.py cpa_slice.v --plusargs chains.args > trace.log 2>&1; \
	  trace=$$?; cat trace.log; \
	  $(CHECKS_SIM) cpa_slice.v $(CHECKS_ROOT)/tests/scan/scan_tb.sv --top scan_tb -f chains.args > shift.log 2>&1; \
	  shift=$$?; grep -v 'warning:' shift.log; \
	  test $$trace -eq 0 && test $$shift -eq 0 && grep -qx '8 passed, 0 failed' shift.log; }

# chain 3 loses its scan path at flop 1000, and both the trace and the shift must see it
scan-shift-bad: $(CHECKS_DIR)/scan/cpa_slice.v
	cd $(CHECKS_DIR)/scan && \
	  python3 $(CHECKS_ROOT)/tests/cases/check_scan_break.py cpa_slice.v broken.v && \
	  { python3 $(CHECKS_ROOT)/tests/scan/trace_chains.py broken.v --plusargs broken.args > trace_bad.log 2>&1; \
	    test $$? -eq 1; } && grep '^    3 .*broken after 999 flops' trace_bad.log && \
	  { $(CHECKS_SIM) broken.v $(CHECKS_ROOT)/tests/scan/scan_tb.sv --top scan_tb -f broken.args > shift_bad.log 2>&1; \
	    test $$? -ne 0; } && grep -x '7 passed, 1 failed' shift_bad.log && grep '^chain 3: ' shift_bad.log

# four states from X with both resets, on the RTL and on the synthesized netlist
xprop: $(CHECKS_NETLIST)
	mkdir -p $(CHECKS_DIR)/xprop
	cd $(CHECKS_DIR)/xprop && { \
	  $(CHECKS_SIM) $(addprefix $(CHECKS_ROOT)/,$(CHECKS_RTL)) $(CHECKS_ROOT)/tests/xprop/xprop_tb.sv --top xprop_tb > rtl.log 2>&1; \
	  rtl=$$?; echo "RTL:"; grep -v 'warning:' rtl.log; \
	  $(CHECKS_SIM) $(CHECKS_NETLIST) $(CHECKS_ROOT)/tests/xprop/xprop_tb.sv --top xprop_tb > netlist.log 2>&1; \
	  netlist=$$?; echo "netlist $(CHECKS_NETLIST):"; grep -v 'warning:' netlist.log; \
	  test $$rtl -eq 0 && test $$netlist -eq 0 && \
	  grep -qx '7 passed, 0 failed' rtl.log && grep -qx '7 passed, 0 failed' netlist.log; }

# the frame mark's start flag loses its reset, so tu_frame_mark goes unknown
xprop-bad:
	rm -rf $(CHECKS_DIR)/xprop_bad && mkdir -p $(CHECKS_DIR)/xprop_bad
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_DIR)/xprop_bad/
	patch -p1 -d $(CHECKS_DIR)/xprop_bad < $(CHECKS_ROOT)/tests/cases/check_xprop_no_reset.patch
	cd $(CHECKS_DIR)/xprop_bad && \
	  { $(CHECKS_SIM) $(CHECKS_RTL) $(CHECKS_ROOT)/tests/xprop/xprop_tb.sv --top xprop_tb > rtl.log 2>&1; test $$? -ne 0; } && \
	  grep -x '6 passed, 1 failed' rtl.log && grep -E '^ +tu_frame_mark +[0-9]+ +[1-9]' rtl.log

# Reserved tracks, clock layers and padding. A rule whose faults are all of its
# listed kind is a miss, and the judge holds each miss to its listing. On the
# routed layout the reserved tracks must give their listed miss.
MISS_LISTING = $(CHECKS_ROOT)/tests/cases/listed_misses.tsv
MISS_JUDGE = python3 $(CHECKS_ROOT)/scripts/listed_misses.py
COMPLIANCE_REQUIRED = $(if $(filter %/final/cpa_slice.def,$(CHECKS_LAYOUT)),--require 'reserved met4 tracks')
compliance: $(CHECKS_LAYOUT) $(SRAM_COPIES)
	mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/compliance.rpt $(CHECKS_DIR)/compliance.verdicts
	COMPLIANCE_DESIGN=$(CHECKS_LAYOUT) COMPLIANCE_LEFS="$(CHECKS_LEFS)" COMPLIANCE_REPORT=$(CHECKS_DIR)/compliance.rpt \
	  COMPLIANCE_VERDICTS=$(CHECKS_DIR)/compliance.verdicts \
	  $(CHECKS_ROUTER) $(CHECKS_ROOT)/scripts/compliance.tcl > $(CHECKS_DIR)/compliance.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/compliance.rpt 2>/dev/null || tail -20 $(CHECKS_DIR)/compliance.log; \
	  $(MISS_JUDGE) $(CHECKS_DIR)/compliance.verdicts --status $$status --listed $(MISS_LISTING) $(COMPLIANCE_REQUIRED)

# A copy of the placed DEF with a wire and a via on reserved tracks in the channel,
# a wire on a reserved track in the strip at an SRAM pin edge, met2 on the clk trunk
# and one flop pushed against its neighbour. Every rule must fail, and the strip
# wire must be counted apart.
compliance-bad: $(CHECKS_PLACED).def $(SRAM_COPIES)
	rm -rf $(CHECKS_DIR)/compliance_bad && mkdir -p $(CHECKS_DIR)/compliance_bad
	python3 $(CHECKS_ROOT)/tests/cases/check_compliance_bad.py $(CHECKS_PLACED).def $(CHECKS_DIR)/compliance_bad/bad.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
	{ COMPLIANCE_DESIGN=$(CHECKS_DIR)/compliance_bad/bad.def COMPLIANCE_LEFS="$(CHECKS_LEFS)" \
	  COMPLIANCE_REPORT=$(CHECKS_DIR)/compliance_bad/compliance.rpt COMPLIANCE_VERDICTS=$(CHECKS_DIR)/compliance_bad/compliance.verdicts \
	  $(CHECKS_ROUTER) $(CHECKS_ROOT)/scripts/compliance.tcl > $(CHECKS_DIR)/compliance_bad/compliance.log 2>&1; \
	  test $$? -eq 1; } && \
	  grep -E '^reserved met4 tracks .* 3  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^3 shapes on reserved tracks, 1 in the 1.00 um strips at SRAM met4 pin edges, 2 elsewhere$$' \
	    $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^  u_engine.u_state.u_macro +north +1 +1 +0$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^clock layers .*  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^  clk: met2 wire ' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^padding .* 2  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  { $(MISS_JUDGE) $(CHECKS_DIR)/compliance_bad/compliance.verdicts --status 1 --listed $(MISS_LISTING) \
	    > $(CHECKS_DIR)/compliance_bad/judge.log; test $$? -eq 1; } && \
	  grep -x 'FAIL reserved met4 tracks failed with 3 shapes on reserved tracks of [0-9]* checked, 1 in the strips at SRAM pin edges and 2 elsewhere' \
	    $(CHECKS_DIR)/compliance_bad/judge.log

# Routed utilization against the 46% target, kept as a listed miss: the target
# passes only while the check gives the listed verdict and figure.
UTILIZATION_DB ?= $(CHECKS_ROOT)/build/flow/final/cpa_slice.odb
UTILIZATION_CHECK = $(CHECKS_ROUTER) $(CHECKS_ROOT)/scripts/check_utilization.tcl
.PHONY: utilization utilization-bad
utilization: $(UTILIZATION_DB)
	rm -rf $(CHECKS_DIR)/utilization && mkdir -p $(CHECKS_DIR)/utilization
	UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_VERDICTS=$(CHECKS_DIR)/utilization/verdicts.txt \
	  $(UTILIZATION_CHECK) > $(CHECKS_DIR)/utilization/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|MISS|FAIL) ' $(CHECKS_DIR)/utilization/check.log || tail -20 $(CHECKS_DIR)/utilization/check.log; \
	  $(MISS_JUDGE) $(CHECKS_DIR)/utilization/verdicts.txt --status $$status --listed $(MISS_LISTING) --require 'routed utilization'

# The judge must refuse a listing that the check contradicts, a check that passes,
# a verdict it cannot parse and a check that cannot read its database.
UTILIZATION_BAD = $(CHECKS_DIR)/utilization_bad
UTILIZATION_JUDGE = $(MISS_JUDGE) --listed $(MISS_LISTING) --require 'routed utilization'
utilization-bad: utilization
	rm -rf $(UTILIZATION_BAD) && mkdir -p $(UTILIZATION_BAD)
	{ $(MISS_JUDGE) $(CHECKS_DIR)/utilization/verdicts.txt --listed $(CHECKS_ROOT)/tests/cases/listed_misses_contradicted.tsv \
	  --require 'routed utilization' > $(UTILIZATION_BAD)/contradicted.log; test $$? -eq 1; } && \
	  grep -x 'FAIL routed utilization MISS [0-9.]*%, listed as PASS 46.00%' $(UTILIZATION_BAD)/contradicted.log
	{ $(UTILIZATION_JUDGE) $(CHECKS_ROOT)/tests/cases/utilization_pass.txt > $(UTILIZATION_BAD)/pass.log; test $$? -eq 1; } && \
	  grep -x 'FAIL routed utilization PASS 45.90%, listed as MISS [0-9.]*%' $(UTILIZATION_BAD)/pass.log
	{ $(UTILIZATION_JUDGE) $(CHECKS_ROOT)/tests/cases/utilization_garbled.txt > $(UTILIZATION_BAD)/garbled.log; test $$? -eq 1; } && \
	  grep -x 'FAIL line 1 unparsed: MISS routed utilization .*' $(UTILIZATION_BAD)/garbled.log
	{ UTILIZATION_DB=$(UTILIZATION_BAD)/missing.odb UTILIZATION_VERDICTS=$(UTILIZATION_BAD)/missing.txt \
	  $(UTILIZATION_CHECK) > $(UTILIZATION_BAD)/missing_check.log 2>&1; \
	  $(UTILIZATION_JUDGE) $(UTILIZATION_BAD)/missing.txt --status $$? > $(UTILIZATION_BAD)/missing.log; test $$? -eq 1; } && \
	  grep -x 'FAIL the check exited 2' $(UTILIZATION_BAD)/missing.log && \
	  grep -x 'FAIL routed utilization failed: cannot read .*' $(UTILIZATION_BAD)/missing.log
	@echo "4 bad inputs refused"

# a probe, not a check: reset release with the host link reset held inactive
# (the surviving mutant of reset_sync), against the design, from a random start
reset-release-probe:
	rm -rf $(CHECKS_DIR)/reset_probe && mkdir -p $(CHECKS_DIR)/reset_probe/mutant
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_DIR)/reset_probe/mutant/
	patch -p1 -d $(CHECKS_DIR)/reset_probe/mutant < $(CHECKS_ROOT)/tests/cases/reset_sync_link_stuck.patch
	cd $(CHECKS_DIR)/reset_probe && \
	  $(CHECKS_SIM) --two-state=random:1 --two-state-module cpa_slice $(addprefix $(CHECKS_ROOT)/,$(CHECKS_RTL)) \
	    $(CHECKS_ROOT)/tests/cases/reset_release_probe.sv --top reset_release_probe > design.log 2>&1 && \
	  cd mutant && $(CHECKS_SIM) --two-state=random:1 --two-state-module cpa_slice $(CHECKS_RTL) \
	    $(CHECKS_ROOT)/tests/cases/reset_release_probe.sv --top reset_release_probe > ../mutant.log 2>&1 && \
	  cd .. && python3 $(CHECKS_ROOT)/tests/cases/compare_reset_release.py design.log mutant.log

# a probe, not a check: the frames of a request behind discarded words, the edges at which responses are
# ready and the edge at which a sent telemetry half is free, at 80 and 50 MHz
LINK_PROBE_THREADS = 2
LINK_PROBE_SIM = poppy sim --seed 1 --threads $(LINK_PROBE_THREADS) --build-threads $(LINK_PROBE_THREADS) \
  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(CHECKS_MODELS) $(addprefix $(CHECKS_ROOT)/,$(CHECKS_RTL)) \
  $(CHECKS_ROOT)/tests/cases/link_edges_probe.sv --top link_edges_probe

link-edges-probe:
	rm -rf $(CHECKS_DIR)/link_edges && mkdir -p $(CHECKS_DIR)/link_edges
	cd $(CHECKS_DIR)/link_edges && \
	  for scenario in discard ready telemetry; do \
	    $(LINK_PROBE_SIM) +scenario=$$scenario > $$scenario.log 2>&1 || exit 1; \
	  done && \
	  for start in $$(seq 0 5 195); do \
	    $(LINK_PROBE_SIM) +scenario=errors +errors=12 +start_ns=$$start > errors_$$start.log 2>&1 || exit 1; \
	  done && \
	  python3 $(CHECKS_ROOT)/tests/cases/link_edges.py .
