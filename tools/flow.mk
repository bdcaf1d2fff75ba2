FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROUTER = /usr/local/bin/laypnr
FLOW_CORES = 8
FLOW_WORK = $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/cpa_slice/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/cpa_slice/base
FLOW_FINAL = $(FLOW_WORK)/final
FLOW_NETLIST ?= $(PROJECT_ROOT)/build/syn/cpa_slice.v
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/func_100mhz.sdc
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

# the router's own command that holds nets to a range of layers
export NET_LAYERS_COMMAND = set_net_routing -layers

# The synthesized netlist stands in for the flow's own synthesis. The flow's
# make runs serially under any -j, because a stage can name several steps
# that each read the database of the one before.
FLOW_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-step kit flow-import flow-floorplan flow-place flow-def flow-timing flow-picture flow-check flow-check-bad \
  flow-cts flow-grt flow-route flow-report path-list flow-finish flow-stream-tech flow-gds flow-final flow-views flow-layout \
  clock-report clock-report-bad

FLOW_SCRIPTS_DIR = $(PROJECT_ROOT)/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

# run-time copies of the SRAM views
SRAM_VIEWS = $(PROJECT_ROOT)/build/kit
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_COPIES = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef $(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_SOURCES = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

kit: $(SRAM_COPIES)

$(SRAM_COPIES) &: $(PROJECT_ROOT)/scripts/kit_copies.py $(SRAM_SOURCES)
	python3 $(PROJECT_ROOT)/scripts/kit_copies.py --out $(PROJECT_ROOT)/build/kit

# Each stage is made as its last database, from the one before it and the
# project's scripts that it runs. The settings reach every stage through the
# first.
flow-import: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS_DIR)/config.mk $(SRAM_COPIES)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(addprefix $(FLOW_SCRIPTS_DIR)/,floorplan.tcl macros.tcl \
  pins.tcl pin_order.txt scan_swap.tcl tapcell.tcl memory_rings.tcl pdn.tcl post_pdn.tcl power_stubs.tcl reserved_tracks.tcl pin_fronts.tcl)
	$(FLOW_MAKE) do-floorplan

flow-place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(addprefix $(FLOW_SCRIPTS_DIR)/,post_global_place.tcl gate_placement.tcl \
  scan_stitch.tcl sram_pins.tcl padding.tcl post_detail_place.tcl)
	$(FLOW_MAKE) do-place

# sign-off and the picture read the placed layout as DEF
flow-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS_DIR)/write_def.tcl
	set -o pipefail; cd $(FLOW_RESULTS) && $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
	  $(PROJECT_ROOT)/flow/write_def.tcl | tee $(FLOW_LOGS)/3_7_def.log

SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(wildcard $(SRAM_VIEWS)/*_TT_1p8V_25C.lib)
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(wildcard $(SRAM_VIEWS)/*_TT_1p8V_25C.lib)

flow-timing: $(FLOW_RESULTS)/3_place.odb $(SRAM_COPIES)
	cd $(FLOW_RESULTS) && FLOW_SDC=$(FLOW_SDC) TIMING_LIBS="$(SLOW_LIBS)" \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
	  $(PROJECT_ROOT)/flow/timing.tcl | tee $(FLOW_LOGS)/3_8_timing.log

flow-picture: $(PLACED_DEF) $(SRAM_COPIES)
	cd $(FLOW_RESULTS) && QT_QPA_PLATFORM=offscreen PICTURE=$(PROJECT_ROOT)/doc/images/placed.png PICTURE_RESOLUTION=5 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(SRAM_VIEWS)/*.lef)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/flow/picture.tcl

flow-check: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_RESULTS) && $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
	  $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# one step of the flow, such as make -f tools/flow.mk flow-step STEP=2_4_floorplan_pdn
flow-step:
	$(FLOW_MAKE) do-$(STEP)

# the check must fail on a placed design with one fault of each kind, by its
# own verdicts rather than by a crash
flow-check-bad: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_RESULTS) && { CHECK_CASE=$(PROJECT_ROOT)/tests/cases/floorplan_bad.tcl \
	  $(ROUTER) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_bad.log; test $$? -ne 0; } && \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FLOW_LOGS)/check_bad.log && \
	  echo "bad case rejected with $$(grep -c '^FAIL' $(FLOW_LOGS)/check_bad.log) faults, see $(FLOW_LOGS)/check_bad.log"

flow-cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(addprefix $(FLOW_SCRIPTS_DIR)/,pre_cts.tcl clock_top.tcl padding.tcl \
  post_cts.tcl clock_taps.tcl port_buffers.tcl pin_fronts.tcl flow.sdc)
	$(FLOW_MAKE) do-cts

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(addprefix $(FLOW_SCRIPTS_DIR)/,pre_global_route.tcl padding.tcl \
  clock_layers.tcl antennas.tcl)
	$(FLOW_MAKE) do-5_1_grt

flow-route: $(FLOW_RESULTS)/5_route.odb

# The clock tree ECO (flow/clock_eco.tcl) then resizes tree cells on the
# latest registers' paths and routes their nets again, in place on 5_route.odb.
CLOCK_ECO_TARGET = 3.40
CLOCK_ECO_ROUNDS = 40
CLOCK_ECO_BALANCE_STEPS = 40

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SDC) $(addprefix $(FLOW_SCRIPTS_DIR)/,pre_detail_route.tcl padding.tcl \
  clock_layers.tcl clock_layers_eco.tcl clock_eco.tcl pre_global_route.tcl)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	CLOCK_ECO_SDC=$(FLOW_SDC) CLOCK_ECO_RULES=$(RC_RULES).max.calibre CLOCK_ECO_TARGET=$(CLOCK_ECO_TARGET) \
	  CLOCK_ECO_ROUNDS=$(CLOCK_ECO_ROUNDS) CLOCK_ECO_BALANCE_STEPS=$(CLOCK_ECO_BALANCE_STEPS) $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS_DIR)/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco
	grep -q 'FLW-0939' $(FLOW_LOGS)/5_4_clock_eco.log

# timing of one stage in both modes at both corners, such as
# make -f tools/flow.mk flow-report STAGE=5_1_grt PARASITICS=global;
# the routed design is timed with STAGE=final and its extracted SPEF
STAGE ?= final
REPORT_GRADE ?= _100mhz
PARASITICS ?= $(FLOW_FINAL)
STAGE_DB = $(if $(filter final,$(STAGE)),$(FLOW_FINAL)/cpa_slice.odb,$(FLOW_RESULTS)/$(STAGE).odb)
flow-report: $(STAGE_DB) $(if $(filter $(FLOW_FINAL),$(PARASITICS)),$(FLOW_FINAL)/cpa_slice_slow.spef $(FLOW_FINAL)/cpa_slice_fast.spef) \
  $(SRAM_COPIES)
	cd $(FLOW_RESULTS) && for mode in func shift; do \
	  REPORT_DB=$(STAGE_DB) REPORT_SDC=$(PROJECT_ROOT)/constraints/$${mode}$(REPORT_GRADE).sdc REPORT_MODE=$$mode \
	  REPORT_PARASITICS=$(PARASITICS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
	  $(PROJECT_ROOT)/flow/report_timing.tcl > $(FLOW_LOGS)/$(STAGE)_timing_$${mode}$(REPORT_GRADE).log || exit 1; \
	  grep '^timing ' $(FLOW_LOGS)/$(STAGE)_timing_$${mode}$(REPORT_GRADE).log; done

# endpoints of the slow corner within PATH_THRESHOLD ns of failing, by unit, against the grade's
# constraints: a placed stage with estimated wires and ideal clocks, the routed layout with its tree
# and extracted wires, such as make path-list STAGE=3_place
PATH_THRESHOLD ?= 0.5
PATH_SDC ?= $(PROJECT_ROOT)/constraints/func_100mhz.sdc
PATH_OUT = $(FLOW_WORK)/paths_$(STAGE).tsv
path-list: $(STAGE_DB) $(SRAM_COPIES)
	cd $(FLOW_RESULTS) && PATH_DB=$(STAGE_DB) PATH_SDC=$(PATH_SDC) PATH_THRESHOLD=$(PATH_THRESHOLD) PATH_OUT=$(PATH_OUT) \
	  PATH_PARASITICS=$(if $(filter final,$(STAGE)),$(FLOW_FINAL)/cpa_slice_slow.spef,placement) \
	  TIMING_LIBS="$(SLOW_LIBS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(ROUTER) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/flow/path_list.tcl
	python3 $(PROJECT_ROOT)/scripts/path_list.py $(PATH_OUT) --below $(PATH_THRESHOLD)

# metal fill and the final database, netlist and DEF
FINISHED = $(addprefix $(FLOW_RESULTS)/6_final.,odb def v sdc)
flow-finish: $(FINISHED)

$(FINISHED) &: $(FLOW_RESULTS)/5_route.odb $(FLOW_SCRIPTS_DIR)/fill.json
	$(FLOW_MAKE) do-finish

# KLayout's technology with the fill layers mapped, as a run-time copy
flow-stream-tech: $(SRAM_VIEWS)/sky130hd.lyt

$(SRAM_VIEWS)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(FLOW_SCRIPTS_DIR)/stream_tech.py
	mkdir -p $(PROJECT_ROOT)/build/kit
	python3 $(PROJECT_ROOT)/flow/stream_tech.py $(PLATFORM_DIR)/sky130hd.lyt $(PROJECT_ROOT)/build/kit/sky130hd.lyt

# cells and SRAMs merged into one GDS
flow-gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(SRAM_VIEWS)/sky130hd.lyt
	$(FLOW_MAKE) do-gds

FINAL_FILES = $(addprefix $(FLOW_FINAL)/cpa_slice.,odb def v sdc gds)
flow-final: $(FINAL_FILES)

$(FINAL_FILES) &: $(FINISHED) $(FLOW_RESULTS)/6_final.gds $(FLOW_SCRIPTS_DIR)/gds_pins.py
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL)/cpa_slice.odb
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/cpa_slice.def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/cpa_slice.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_FINAL)/cpa_slice.sdc
	python3 $(PROJECT_ROOT)/flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds $(FLOW_FINAL)/cpa_slice.gds cpa_slice

# LEF abstract, and Liberty and SPEF at each corner, each corner in a session
# of its own and from an SDC without the slow library's driving cell
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_CORNERS = slow:ss_100C_1v60:max fast:ff_n40C_1v95:min typical:tt_025C_1v80:nom
VIEW_FILES = $(addprefix $(FLOW_FINAL)/,views.sdc cpa_slice.lef cpa_slice_80mhz.sdc cpa_slice_100mhz.sdc \
  $(foreach corner,slow fast typical,cpa_slice_$(corner).lib cpa_slice_$(corner).spef))
# The models are written without the block's own OCV, as for any cell: the
# chip's timing applies its derates to them. Derated here, their output arcs
# carried none of it while their input checks did.
flow-views: $(VIEW_FILES)

$(VIEW_FILES) &: $(FLOW_FINAL)/cpa_slice.odb $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/func_100mhz.sdc \
  $(FLOW_SCRIPTS_DIR)/views.tcl $(FLOW_SCRIPTS_DIR)/abstract.tcl $(SRAM_COPIES)
	cp $(PROJECT_ROOT)/constraints/func.sdc $(FLOW_FINAL)/cpa_slice_80mhz.sdc
	cp $(PROJECT_ROOT)/constraints/func_100mhz.sdc $(FLOW_FINAL)/cpa_slice_100mhz.sdc
	grep -v -e set_driving_cell -e set_timing_derate $(PROJECT_ROOT)/constraints/func_100mhz.sdc > $(FLOW_FINAL)/views.sdc
	cd $(FLOW_FINAL) && for view in $(VIEW_CORNERS); do \
	  corner=$${view%%:*}; rest=$${view#*:}; library=$${rest%%:*}; rules=$${rest#*:}; \
	  VIEW_CORNER=$$corner VIEW_SCRIPTS=$(PROJECT_ROOT)/flow VIEW_DB=cpa_slice.odb VIEW_SDC=views.sdc VIEW_OUT=$(FLOW_FINAL) \
	  VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$library.lib $(wildcard $(SRAM_VIEWS)/*_TT_1p8V_25C.lib)" \
	  VIEW_RULES=$(RC_RULES).$$rules.calibre VIEW_WRITE_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(ROUTER) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/flow/views.tcl \
	  > $(FLOW_LOGS)/7_views_$$corner.log || exit 1; done
	ls -l $(FLOW_FINAL)

# the routed layout for the README
flow-layout: $(FLOW_FINAL)/cpa_slice.def $(SRAM_COPIES)
	cd $(FLOW_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE=$(PROJECT_ROOT)/doc/images/layout.png PICTURE_RESOLUTION=4 \
	  PICTURE_DEF=cpa_slice.def PICTURE_ROUTED=1 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(SRAM_VIEWS)/*.lef)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/flow/picture.tcl

# project check of the tree at the slow corner, and its own tests on broken copies
CLOCK_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -no_init -threads $(FLOW_CORES) \
  $(PROJECT_ROOT)/scripts/clock_report.tcl
CLOCK_CASES = $(PROJECT_ROOT)/tests/cases

CLOCK_LOG ?= clock_report
clock-report: $(FLOW_FINAL)/cpa_slice.odb $(FLOW_FINAL)/cpa_slice_slow.spef $(SRAM_COPIES)
	$(CLOCK_REPORT) > $(FLOW_LOGS)/$(CLOCK_LOG).log; status=$$?; \
	  grep -E '^(PASS|FAIL|TARGET)|passed' $(FLOW_LOGS)/$(CLOCK_LOG).log; \
	  test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(FLOW_LOGS)/$(CLOCK_LOG).log

# The region tables are read on the release layout with the chain below the
# clk port renamed into a top tree and tap, so that each table's own faults
# are the only ones and a good region is seen to pass beside them.
clock-report-bad: $(FLOW_FINAL)/cpa_slice.odb $(FLOW_FINAL)/cpa_slice_slow.spef $(SRAM_COPIES)
	{ CLOCK_CASE=$(CLOCK_CASES)/clock_report_bad.tcl $(CLOCK_REPORT) > $(FLOW_LOGS)/clock_report_bad.log; test $$? -ne 0; } && \
	  grep -Eq '^FAIL clk insertion' $(FLOW_LOGS)/clock_report_bad.log && \
	  grep -Eq '^FAIL clk port registers' $(FLOW_LOGS)/clock_report_bad.log && \
	{ CLOCK_CASE=$(CLOCK_CASES)/clock_regions_taps.tcl CLOCK_REGIONS=$(CLOCK_CASES)/clock_regions_bad_line.txt \
	  $(CLOCK_REPORT) > $(FLOW_LOGS)/clock_report_bad_line.log; test $$? -ne 0; } && \
	  grep -Eq '^FAIL clk region table line 5 unparsed' $(FLOW_LOGS)/clock_report_bad_line.log && \
	  grep -Eq '^[1-9][0-9]* passed, 1 failed$$' $(FLOW_LOGS)/clock_report_bad_line.log && \
	{ CLOCK_CASE=$(CLOCK_CASES)/clock_regions_spare.tcl CLOCK_REGIONS=$(CLOCK_CASES)/clock_regions_bad_tap.txt \
	  $(CLOCK_REPORT) > $(FLOW_LOGS)/clock_report_bad_tap.log; test $$? -ne 0; } && \
	  grep -Eq '^PASS clk region core ' $(FLOW_LOGS)/clock_report_bad_tap.log && \
	  grep -Eq '^FAIL clk region spare clk_tap_spare drives no register' $(FLOW_LOGS)/clock_report_bad_tap.log && \
	  grep -Eq '^FAIL clk region ghost no tap cell clk_tap_ghost' $(FLOW_LOGS)/clock_report_bad_tap.log && \
	  grep -Eq '^[1-9][0-9]* passed, 2 failed$$' $(FLOW_LOGS)/clock_report_bad_tap.log && \
	  echo "bad cases rejected, see $(FLOW_LOGS)/clock_report_bad*.log"
