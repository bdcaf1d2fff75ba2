HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_VIEWS ?= $(HANDOFF_ROOT)/build/flow/final
HANDOFF_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAMS = $(wildcard $(HANDOFF_ROOT)/build/kit/*_TT_1p8V_25C.lib)
HANDOFF_CORNERS = slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
HANDOFF_MODELS = $(foreach view,$(HANDOFF_CORNERS),cpa_slice_$(firstword $(subst :, ,$(view))))

.PHONY: compare-views

# The Liberty model of each corner against the routed layout and its SPEF.
# Every corner runs, and the target fails if any of them fails.
compare-views: $(addprefix $(HANDOFF_VIEWS)/,cpa_slice.odb views.sdc $(HANDOFF_MODELS:=.lib) $(HANDOFF_MODELS:=.spef)) $(SRAM_COPIES)
	test -n "$(HANDOFF_SRAMS)" || { echo "no SRAM views in build/kit: make kit"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	status=0; for view in $(HANDOFF_CORNERS); do corner=$${view%%:*}; library=$${view#*:}; \
	  COMPARE_VIEWS=$(HANDOFF_VIEWS) COMPARE_CORNER=$$corner \
	  COMPARE_LIBS="$(HANDOFF_CELLS)/sky130_fd_sc_hd__$$library.lib $(HANDOFF_SRAMS)" \
	  COMPARE_PORTS=$(HANDOFF_DIR)/compare_$${corner}_ports.txt \
	  laypnr -exit -no_init -threads 4 $(HANDOFF_ROOT)/scripts/compare_views.tcl \
	  > $(HANDOFF_DIR)/compare_$$corner.log 2>&1 || status=1; \
	  grep '^FAIL ' $(HANDOFF_DIR)/compare_$$corner.log; \
	  sed -n '/model against layout/,$$p' $(HANDOFF_DIR)/compare_$$corner.log; \
	  grep -Eq '^[1-9][0-9]* port arcs compared, ' $(HANDOFF_DIR)/compare_$$corner.log || status=1; \
	done; exit $$status
