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

# reserved tracks, clock layers and padding
compliance: $(CHECKS_LAYOUT) $(SRAM_COPIES)
	mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/compliance.rpt
	COMPLIANCE_DESIGN=$(CHECKS_LAYOUT) COMPLIANCE_LEFS="$(CHECKS_LEFS)" COMPLIANCE_REPORT=$(CHECKS_DIR)/compliance.rpt \
	  $(CHECKS_ROUTER) $(CHECKS_ROOT)/scripts/compliance.tcl > $(CHECKS_DIR)/compliance.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/compliance.rpt 2>/dev/null || tail -20 $(CHECKS_DIR)/compliance.log; \
	  test $$status -eq 0 && grep -qx '[0-9] passed, 0 failed' $(CHECKS_DIR)/compliance.rpt

# a copy of the placed DEF with a wire and a via on reserved tracks, met2 on the clk
# trunk and one flop pushed against its neighbour: every rule must fail
compliance-bad: $(CHECKS_PLACED).def $(SRAM_COPIES)
	rm -rf $(CHECKS_DIR)/compliance_bad && mkdir -p $(CHECKS_DIR)/compliance_bad
	python3 $(CHECKS_ROOT)/tests/cases/check_compliance_bad.py $(CHECKS_PLACED).def $(CHECKS_DIR)/compliance_bad/bad.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
	{ COMPLIANCE_DESIGN=$(CHECKS_DIR)/compliance_bad/bad.def COMPLIANCE_LEFS="$(CHECKS_LEFS)" \
	  COMPLIANCE_REPORT=$(CHECKS_DIR)/compliance_bad/compliance.rpt \
	  $(CHECKS_ROUTER) $(CHECKS_ROOT)/scripts/compliance.tcl > $(CHECKS_DIR)/compliance_bad/compliance.log 2>&1; \
	  test $$? -eq 1; } && \
	  grep -E '^reserved met4 tracks .* 2  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^clock layers .*  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^  clk: met2 wire ' $(CHECKS_DIR)/compliance_bad/compliance.rpt && \
	  grep -E '^padding .* 2  FAIL$$' $(CHECKS_DIR)/compliance_bad/compliance.rpt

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
