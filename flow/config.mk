export DESIGN_NAME = cpa_slice
export DESIGN_NICKNAME = cpa_slice
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
KIT_COPIES ?= $(PROJECT_DIR)/build/kit
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/cpa_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func_100mhz.sdc

# memories, from the run-time copies
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(KIT_COPIES)/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(KIT_COPIES)/$(master)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# floorplan
# The die width is 3.68n + 0.92 um, so a copy mirrored about the y axis keeps
# the reserved met4 tracks. The corner macros stand a strip of rows clear of
# the core edges, where their tied port-1 pins face, and the top and bottom
# strips leave the pin edges 0.8 um above a 6.9 um routing tile.
export DIE_AREA = 0 0 2760.92 1376.32
export CORE_AREA = 6.44 10.88 2754.48 1370.88
export PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.txt
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# macros are placed by floorplan.tcl, so the macro placer finds none to move
export MACRO_PLACE_HALO = 0 0
# The west channels hold the buffers of the engine's address pins on four
# memories. A side strip is the tap halo, a tapped row and room for a whole
# strap of each net, and an end strip the halo and two rows.
export MACRO_CHANNEL = 60
export MACRO_SIDE_ROWS = 26.5
export MACRO_END_ROWS = 11.0
export PORT1_CHANNEL = 40
export ROUTE_TILE = 6.9
export PIN_EDGE_OFFSET = 0.8

# yield rules
export RESERVED_TRACK_ORIGIN = 0.46
export RESERVED_TRACK_PITCH = 3.68
# A macro pin under a reserved track leaves by a met4 jog below the macro
# edge. The jog needs its own width and a spacing to the pins above and to the
# blockage end (3 x 0.3 um), so the blockages stop 1.0 um short of the edge.
# At 0.3 um the router left 86 markers at caught pins.
export RESERVED_TRACK_STOP = 1.0
export CAUGHT_PIN_DISTANCE = 0.56
export PAD_MIN_SIGNAL_PINS = 5

# power grid
# Strap centres lie midway between reserved tracks (2.30 + 3.68k um), and the
# two nets alternate every 14.72 um.
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export STRAP_WIDTH = 1.6
export STRAP_PITCH = 29.44
export STRAP_ORIGIN = 9.66
export STRAP_KEEPOUT = 4.0

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.55
# repair merged the tie cells of SRAM port-1 pins, and one tie drove pins 424 um
# apart at 0.15 ns of slew; a separation keeps a tie beside each pin
export TIE_SEPARATION = 5
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export SRAM_PIN_BUFFER = sky130_fd_sc_hd__buf_6
export SCAN_CHAINS = 8
export SCAN_HOST_CHAIN = 7
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 100

# clock tree
# The top of the clk tree is designed (clock_top.tcl): the sinks fall into 24
# tap regions between the macro rows, and an inverter tree with six inverters
# on every path runs from the pin to one tap cell a region. Each gate gets a
# copy for every cluster of its registers in a region and drives it through
# clkbuf_16 cells, one for each share that it holds within the clock slew
# limit, with no tree of the builder's: behind gates the builder put one
# inverter at each register (17,150 of them, 109.5 mW in trial cts-9g). The
# builder then builds the trees behind the host_clk gates, and next the taps'
# and host_clk's own, so that each gate counts with its branch. Last, the top
# cells are sized until the regions' mean latencies meet (clock_taps.tcl), and
# once more on the routed layout (clock_eco.tcl). Release 1.1's single tree,
# 700 um between cells from a clkbuf_16 root, put its latest register at
# 3.436 ns (route-9b). Double width and spacing on the clock nets could not
# reach some pins on met3 and met4 and broke the clock-layer rule (run cts-7),
# so the nets keep no rule.
export CTS_ARGS = -max_skew 0.15 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_REGION_SINKS = 1200
export CLOCK_GATE_GROUP = 8
export CLOCK_GATE_FANOUT = 64
# half perimeter of a gate's cluster, um
export CLOCK_GATE_SPAN = 400
# loads, pF: what a gate drives itself, and a buffer, within the 150 ps clock
# slew limit at the typical corner
export CLOCK_GATE_DIRECT_LOAD = 0.02
export CLOCK_GATE_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_GATE_BUFFER_LOAD = 0.075
# clock wire in the top tree's sizing, pF per um, and the load above which a
# branch takes clkinv_16
export CLOCK_TOP_WIRE_CAP = 0.00014
export CLOCK_TOP_STRONG_LOAD = 0.08
export CLOCK_FEED_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_STEPS = 80
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export CLOCK_PORTS = clk host_clk
export CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_8
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
# an output's port buffer stands within this many um of its pin, and the
# placement keeps a free front of this size before each output pin until then
export PORT_BUFFER_REACH = 30
export PIN_FRONT_WIDTH = 5.52
export PIN_FRONT_DEPTH = 8.16

# timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
# A reserve of 45% and 35% on met1 and met2 overflowed over the register-file
# read multiplexers, where every edge still had free tracks.
export LAYER_ADJUSTMENTS = met1 0.25 met2 0.2 met3 0.1 met4 0.1
# the stock antenna repair takes no margin, so antennas.tcl replaces it
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_layers_eco.tcl
export OR_SEED = 7
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill and streaming
# Fill is not kept off routing blockages, so met4, where the chip's reserved
# tracks run, gets none.
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_SCRIPTS)/fill.json
override export KLAYOUT_TECH_FILE = $(KIT_COPIES)/sky130hd.lyt
# cell layouts from the PDK, since the flow's own copy of some breaks licon.8a
override export GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(ADDITIONAL_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
