SYN_DIR ?= build/syn
SYN_LANES ?= 2
SYN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYN_EXTRA ?=
SYN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SYN_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYN_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SYN_KIT := $(foreach macro,$(SYN_MACROS),$(SYN_DIR)/kit/$(macro)_TT_1p8V_25C.lib)

# the flow and the checks name the netlist by its full path, so the rule does too
SYN_NETLIST := $(abspath $(SYN_DIR)/cpa_slice.v)

.PHONY: synth equiv equiv-layout equiv-layout-bad check-cnv-ports check-cnv-ports-bad

synth: $(SYN_NETLIST)

# no cell meets the macros' 0.04 ns limit on address and mask pins, and the timer takes no limit on a pin from an SDC, so the copy carries 0.1 ns
$(SYN_DIR)/kit/%_TT_1p8V_25C.lib: $(SYN_SRAM)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.1 ;/' $< > $@

$(SYN_NETLIST): tools/synth.tcl constraints/func_100mhz.sdc design.json $(SYN_RTL) $(SYN_EXTRA) $(SYN_KIT)
	rm -rf $(SYN_DIR)/stages
	gatesyn --run-record $(SYN_DIR)/run.json tools/synth.tcl $(SYN_DIR) $(SYN_LANES) $(SYN_RTL) $(SYN_EXTRA) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'PROOF-001|FLOW-04[0-2]' $(SYN_DIR)/synth.log || true

# the checker refuses paths through links and inputs in its own folder, so it runs in the resolved folder with inputs one level down
SYN_EQ = $(realpath $(SYN_DIR))/equiv
SYN_COMMA := ,
# an x that the RTL reads out of range may take any value in the netlist, so the reference's x is a don't-care wherever the reference writer found one
SYN_GOLDEN_X := awk '/^(x|undriven|full_case|parallel_case) / { found = 1 } END { print (found ? "dont_care" : "free") }'
SYN_EQ_LIBERTY := '$(SYN_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib'$(foreach macro,$(SYN_MACROS),$(SYN_COMMA) 'in/$(macro)_TT_1p8V_25C.lib')

equiv: $(SYN_NETLIST)
	rm -rf $(SYN_EQ) && mkdir -p $(SYN_EQ)/in
	cp $(SYN_DIR)/cpa_slice.v $(SYN_EQ)/in/net.v
	cp -r $(SYN_DIR)/stages $(SYN_EQ)/in/stages
	cp $(SYN_KIT) $(SYN_EQ)/in/
	gatesyn ref --top cpa_slice -G LANES=$(SYN_LANES) --lib $(SYN_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(foreach lib,$(SYN_KIT),--lib $(lib)) --findings $(SYN_EQ)/findings.txt -o $(SYN_EQ)/in/ref.v $(SYN_RTL) $(SYN_EXTRA)
	sed -e "s|@LIBERTY@|$(SYN_EQ_LIBERTY)|" -e "s|@HINTS@|'in/stages'|" -e "s|@GOLDEN_X@|$$($(SYN_GOLDEN_X) $(SYN_EQ)/findings.txt)|" \
	  tools/eqcheck/job.yaml > $(SYN_EQ)/job.yaml
	cd $(SYN_EQ) && eqcheck --config job.yaml

# The layout netlist against the synthesized netlist that the flow started from.
# Together with 'equiv' (the RTL against that same synthesized netlist) this
# proves the layout against the RTL: both runs are one-way (each power-up of the
# candidate acts as one of the golden), so the claim chains. The layout carries
# scan, so scan_out is taken off both sides and scan_en is held low.
LAYOUT_NETLIST ?= build/flow/final/cpa_slice.v
SYN_EQ_LAYOUT = $(realpath $(SYN_DIR))/equiv_layout
SYN_EQ_THREADS ?= 8

define syn_eq_layout_job
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/strip_scan_out.py $(SYN_DIR)/cpa_slice.v $(1)/in/gold.v
	cp $(SYN_KIT) $(1)/in/
	sed -e "s|@LIBERTY@|$(SYN_EQ_LIBERTY)|" -e "s|@THREADS@|$(SYN_EQ_THREADS)|" tools/eqcheck/layout.yaml > $(1)/job.yaml
endef

equiv-layout: $(abspath $(LAYOUT_NETLIST)) $(SYN_NETLIST) $(SYN_KIT)
	$(call syn_eq_layout_job,$(SYN_EQ_LAYOUT))
	python3 scripts/strip_scan_out.py $(LAYOUT_NETLIST) $(SYN_EQ_LAYOUT)/in/net.v
	cd $(SYN_EQ_LAYOUT) && eqcheck --config job.yaml

# The layout netlist with one NAND made a NOR must not pass: eqcheck must end with exit 1 or 2, and every
# differing compare point in its report must be a register fed through logic alone by the changed cell.
# The suspects that its diagnosis names come from parallel random walks under shares of wall time and
# differ from run to run, so they are shown but not judged.
# The NAND is taken from the converter interface, since the first one in a routed netlist can be a
# repair cell whose fan-out reaches a clock gate (remap10409 on route-13: 2,161 points against 336 fed).
SYN_EQ_BAD_PREFIX ?= u_cnv_if.
equiv-layout-bad: $(abspath $(LAYOUT_NETLIST)) $(SYN_NETLIST) $(SYN_KIT)
	$(call syn_eq_layout_job,$(SYN_EQ_LAYOUT)_bad)
	python3 scripts/strip_scan_out.py $(LAYOUT_NETLIST) $(SYN_EQ_LAYOUT)_bad/net.v
	python3 tests/cases/check_equiv_swap_gate.py $(SYN_EQ_LAYOUT)_bad/net.v $(SYN_EQ_LAYOUT)_bad/in/net.v $(SYN_EQ_BAD_PREFIX) > $(SYN_EQ_LAYOUT)_bad/changed.txt
	cd $(SYN_EQ_LAYOUT)_bad && { eqcheck --config job.yaml > run.log 2>&1; code=$$?; test $$code -eq 1 -o $$code -eq 2; } && \
	  grep 'Verdict: ' run.log && { grep -F "suspect: $$(cat changed.txt) (" run.log || echo "no suspect named in this run"; }
	python3 tools/eqcheck/bad_case.py $(SYN_EQ_LAYOUT)_bad/report.json $(SYN_EQ_LAYOUT)_bad/in/net.v \
	  $$(cat $(SYN_EQ_LAYOUT)_bad/changed.txt) $(SYN_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# converter ports against the chip's virtual clock, on the routed layout with its parasitics
CNV_DESIGN ?= build/flow/final/cpa_slice.def
CNV_SPEF ?= build/flow/final/cpa_slice_slow.spef

# at 80 MHz (12.5 ns, 8.1 ns budget) and at the 100 MHz grade (10 ns, 6.5 ns)
check-cnv-ports: $(SYN_KIT) $(abspath $(CNV_DESIGN) $(CNV_SPEF))
	CNV_DESIGN=$(CNV_DESIGN) CNV_SPEF="$(CNV_SPEF)" CNV_KIT=$(SYN_DIR)/kit laypnr -exit -no_init -threads 4 scripts/check_cnv_ports.tcl
	CNV_DESIGN=$(CNV_DESIGN) CNV_SPEF="$(CNV_SPEF)" CNV_KIT=$(SYN_DIR)/kit CNV_SDC=constraints/func_100mhz.sdc CNV_PERIOD=10.0 \
	  CNV_BUDGET=6.5 laypnr -exit -no_init -threads 4 scripts/check_cnv_ports.tcl

# the kept bad case must fail, and for its own reason
check-cnv-ports-bad: $(SYN_KIT)
	CNV_DESIGN=tests/cases/cnv_ports_logic_before_register.v CNV_KIT=$(SYN_DIR)/kit \
	  laypnr -exit -no_init -threads 4 scripts/check_cnv_ports.tcl > $(SYN_DIR)/cnv_ports_bad.log 2>&1; test $$? -eq 1
	grep 'FAIL cnv_ports: cnv_adc_valid setup slack' $(SYN_DIR)/cnv_ports_bad.log
	CNV_DESIGN=tests/cases/cnv_ports_logic_before_register.v CNV_KIT=$(SYN_DIR)/kit CNV_SDC=constraints/func_100mhz.sdc \
	  CNV_PERIOD=10.0 CNV_BUDGET=6.5 laypnr -exit -no_init -threads 4 scripts/check_cnv_ports.tcl > $(SYN_DIR)/cnv_ports_bad_100mhz.log 2>&1; \
	  test $$? -eq 1
	grep 'FAIL cnv_ports: cnv_adc_valid setup slack' $(SYN_DIR)/cnv_ports_bad_100mhz.log
