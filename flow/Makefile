SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

ROOT := $(abspath ..)
FLOW_DIR := $(ROOT)/flow
BUILD_DIR ?= $(ROOT)/build
NUM_THREADS ?= 4
PYTHON ?= python3
SLVT_LIMIT_PCT = 32

OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

# The tile's stages run at a fixed thread count, whatever NUM_THREADS says, as
# the top's do: the detailed router and the repair steps come out otherwise at
# another count, so a rebuild at this count is what repeats the signed-off tile.
# CI's placement-only run sets STOP_NUM_THREADS=4 for its lane.
STOP_NUM_THREADS ?= 8
STOP_OPENROAD = openroad -no_init -no_splash -threads $(STOP_NUM_THREADS) -exit
YOSYS = yosys

# RTL files and include folders of a design, from its design description once that exists
# $(call rtl_files,NAME) and $(call rtl_includes,NAME)
design_list = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(ROOT)/designs/$(1).json $(2)))
rtl_files = $(if $(wildcard $(ROOT)/designs/$(1).json),$(call design_list,$(1),files),$(ROOT)/rtl/ers_pkg.sv \
  $(filter-out $(ROOT)/rtl/ers_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)))
rtl_includes = $(if $(wildcard $(ROOT)/designs/$(1).json),$(call design_list,$(1),inc))

# content stamp of a stage's inputs, rewritten only when a file or a value changed
# $(call stamp,STAMP,FILES,VALUES)
define stamp
@mkdir -p $(dir $(1))
@{ for file in $(2); do test -f $$file || { echo "missing input $$file"; exit 1; }; echo "$$(sha256sum < $$file | cut -c1-64) $$(basename $$file)"; done; \
  printf '%s\n' $(foreach value,$(3),'$(value)'); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# tool run, logged beside its results
# $(call run,LOG,COMMAND)
define run
@echo "$(notdir $(1))"
@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

.PHONY: FORCE
FORCE:

-include top.mk
include stop/settings.mk

STOP_DIR ?= $(BUILD_DIR)/ers_stop
ifndef STOP_RTL
STOP_RTL := $(call rtl_files,$(STOP_DESIGN))
STOP_INCLUDES := $(call rtl_includes,$(STOP_DESIGN))
endif
COMMON_TCL = $(wildcard $(FLOW_DIR)/common/*.tcl)

STOP_ENV = FLOW_DIR=$(FLOW_DIR) RESULTS=$(STOP_DIR) DESIGN=$(STOP_DESIGN) SDC=$(STOP_SDC) \
  NUM_THREADS=$(STOP_NUM_THREADS) CELL_VTS='$(STOP_CELL_VTS)' SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

.PHONY: stop-synth stop-floorplan stop-pdn stop-place stop-cts stop-route stop-eco stop-final stop-gds stop-picture stop-views stop-clean

stop-synth: $(STOP_DIR)/1_synth.v
stop-floorplan: $(STOP_DIR)/2_1_floorplan.odb
stop-pdn: $(STOP_DIR)/2_2_pdn.odb
stop-place: $(STOP_DIR)/2_place.odb
stop-cts: $(STOP_DIR)/3_cts.odb
stop-route: $(STOP_DIR)/5_route.odb
stop-eco: $(STOP_DIR)/5_2_eco.odb
stop-final: $(STOP_DIR)/6_final.odb
stop-gds: $(STOP_DIR)/6_final.gds
stop-picture: $(STOP_DIR)/6_final.png
stop-views: $(STOP_DIR)/$(STOP_DESIGN).lef $(foreach corner,$(STOP_VIEW_CORNERS),$(STOP_DIR)/$(STOP_DESIGN)_$(corner).lib)

# synthesis
STOP_SYNTH_VALUES = $(STOP_DESIGN) $(STOP_CLOCK_PERIOD) $(STOP_CELL_VTS) $(STOP_INCLUDES)
$(STOP_DIR)/1_synth.inputs: FORCE
	$(call stamp,$@,$(STOP_RTL) $(FLOW_DIR)/stop/synth.tcl $(FLOW_DIR)/common/platform.tcl,$(STOP_SYNTH_VALUES))

$(STOP_DIR)/1_synth.v: $(STOP_DIR)/1_synth.inputs
	$(call run,$(STOP_DIR)/1_synth.log,env $(STOP_ENV) RTL_FILES='$(STOP_RTL)' RTL_INCLUDES='$(STOP_INCLUDES)' CLOCK_PERIOD=$(STOP_CLOCK_PERIOD) \
	  $(YOSYS) -c $(FLOW_DIR)/stop/synth.tcl)
	@grep -E "cells$$|Chip area" $(STOP_DIR)/1_synth_stat.txt

# floorplan
STOP_STRAP_ENV = STRAP_WIDTH=$(STOP_STRAP_WIDTH) STRAP_SPACING=$(STOP_STRAP_SPACING) \
  STRAP_PITCH=$(STOP_STRAP_PITCH) STRAP_OFFSET=$(STOP_STRAP_OFFSET)
STOP_FLOORPLAN_VALUES = $(STOP_DIE_SITES) $(STOP_DIE_ROWS) $(STOP_TAP_DISTANCE) $(STOP_STRAP_ENV)
$(STOP_DIR)/2_1_floorplan.inputs: $(STOP_DIR)/1_synth.v FORCE
	$(call stamp,$@,$(STOP_DIR)/1_synth.v $(STOP_SDC) $(FLOW_DIR)/stop/floorplan.tcl $(COMMON_TCL),$(STOP_FLOORPLAN_VALUES))

$(STOP_DIR)/2_1_floorplan.odb: $(STOP_DIR)/2_1_floorplan.inputs
	$(call run,$(STOP_DIR)/2_1_floorplan.log,env $(STOP_ENV) $(STOP_STRAP_ENV) DIE_SITES=$(STOP_DIE_SITES) \
	  DIE_ROWS=$(STOP_DIE_ROWS) TAP_DISTANCE=$(STOP_TAP_DISTANCE) $(STOP_OPENROAD) $(FLOW_DIR)/stop/floorplan.tcl)
	@grep -E "^(scan flops|cell area)" $(STOP_DIR)/2_1_floorplan.log

# power grid
$(STOP_DIR)/2_2_pdn.inputs: $(STOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/2_1_floorplan.odb $(FLOW_DIR)/stop/pdn.tcl $(COMMON_TCL),$(STOP_STRAP_ENV))

$(STOP_DIR)/2_2_pdn.odb: $(STOP_DIR)/2_2_pdn.inputs
	$(call run,$(STOP_DIR)/2_2_pdn.log,env $(STOP_ENV) $(STOP_STRAP_ENV) $(STOP_OPENROAD) $(FLOW_DIR)/stop/pdn.tcl)

# placement
STOP_PLACE_ENV = PLACE_CORNERS='$(STOP_PLACE_CORNERS)' PLACE_DENSITY=$(STOP_PLACE_DENSITY) \
  SIGNAL_LAYERS=$(STOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(STOP_CLOCK_LAYERS) \
  SIGNAL_RC_LAYERS='$(STOP_SIGNAL_RC_LAYERS)' CLOCK_RC_LAYER=$(STOP_CLOCK_RC_LAYER)
$(STOP_DIR)/2_place.inputs: $(STOP_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/2_2_pdn.odb $(STOP_SDC) $(FLOW_DIR)/stop/place.tcl $(COMMON_TCL),$(STOP_PLACE_ENV))

$(STOP_DIR)/2_place.odb: $(STOP_DIR)/2_place.inputs
	$(call run,$(STOP_DIR)/2_place.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_OPENROAD) $(FLOW_DIR)/stop/place.tcl)
	@grep -E "^(Design area|wns|tns|worst slack)" $(STOP_DIR)/2_place.log

# clock tree and repair
STOP_CTS_ENV = TIMING_CORNERS='$(STOP_TIMING_CORNERS)' TREE_BUFFER_SIZES='$(STOP_TREE_BUFFER_SIZES)' \
  TREE_CLUSTER_SIZE=$(STOP_TREE_CLUSTER_SIZE) TREE_CLUSTER_DIAMETER=$(STOP_TREE_CLUSTER_DIAMETER) TREE_FAR_SINK=$(STOP_TREE_FAR_SINK) TREE_SPLIT_SPAN=$(STOP_TREE_SPLIT_SPAN) TREE_OPTIONS='$(STOP_TREE_OPTIONS)' \
  SETUP_MARGIN=$(STOP_SETUP_MARGIN) HOLD_MARGIN=$(STOP_HOLD_MARGIN) HOLD_CELLS='$(STOP_HOLD_CELLS)' \
  HOLD_BUFFER_PERCENT=$(STOP_HOLD_BUFFER_PERCENT)
STOP_REPORTS_TCL = $(FLOW_DIR)/stop/reports.tcl
$(STOP_DIR)/3_cts.inputs: $(STOP_DIR)/2_place.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/2_place.odb $(STOP_SDC) $(FLOW_DIR)/stop/cts.tcl $(STOP_REPORTS_TCL) $(COMMON_TCL),$(STOP_PLACE_ENV) $(STOP_CTS_ENV))

$(STOP_DIR)/3_cts.odb: $(STOP_DIR)/3_cts.inputs
	$(call run,$(STOP_DIR)/3_cts.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_CTS_ENV) $(STOP_OPENROAD) $(FLOW_DIR)/stop/cts.tcl)
	@grep -E "^(Design area|SS: |FF: |ring_clk)" $(STOP_DIR)/3_cts.log

# global and detailed routing
STOP_ROUTE_ENV = TIMING_CORNERS='$(STOP_TIMING_CORNERS)' SETUP_MARGIN=$(STOP_SETUP_MARGIN) HOLD_MARGIN=$(STOP_HOLD_MARGIN) \
  HOLD_CELLS='$(STOP_HOLD_CELLS)' HOLD_BUFFER_PERCENT=$(STOP_HOLD_BUFFER_PERCENT) \
  ROUTE_SIGNAL_LAYERS=$(STOP_ROUTE_SIGNAL_LAYERS) ROUTE_CLOCK_LAYERS=$(STOP_ROUTE_CLOCK_LAYERS) \
  ROUTE_ADJUSTMENTS='$(STOP_ROUTE_ADJUSTMENTS)' ROUTE_END_ITERATION=$(STOP_ROUTE_END_ITERATION) \
  ROUTE_REPAIR_ROUNDS=$(STOP_ROUTE_REPAIR_ROUNDS) DESIGN_RULE_MARGIN=$(STOP_DESIGN_RULE_MARGIN)
$(STOP_DIR)/5_route.inputs: $(STOP_DIR)/3_cts.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/3_cts.odb $(STOP_SDC) $(FLOW_DIR)/stop/route.tcl $(STOP_REPORTS_TCL) $(COMMON_TCL),$(STOP_PLACE_ENV) $(STOP_ROUTE_ENV))

$(STOP_DIR)/5_route.odb: $(STOP_DIR)/5_route.inputs
	$(call run,$(STOP_DIR)/5_route.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_ROUTE_ENV) $(STOP_OPENROAD) $(FLOW_DIR)/stop/route.tcl)
	@grep -E "^(Design area|SS: |FF: |ring_clk|global route|detailed route)" $(STOP_DIR)/5_route.log

# repair on extracted parasitics, and routing of what it changed
$(STOP_DIR)/5_2_eco.inputs: $(STOP_DIR)/5_route.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/5_route.odb $(STOP_SDC) $(FLOW_DIR)/stop/eco.tcl $(FLOW_DIR)/stop/extract.tcl $(FLOW_DIR)/stop/reference.tcl $(STOP_REPORTS_TCL) $(COMMON_TCL),$(STOP_PLACE_ENV) $(STOP_ROUTE_ENV) $(STOP_ECO_HOLD_MARGIN) $(STOP_ECO_SETUP_MARGIN) $(STOP_ECO_PORT_SKEW))

$(STOP_DIR)/5_2_eco.odb: $(STOP_DIR)/5_2_eco.inputs
	$(call run,$(STOP_DIR)/5_2_extract.log,env $(STOP_ENV) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_2_eco.spef \
	  $(STOP_OPENROAD) $(FLOW_DIR)/stop/extract.tcl)
	$(call run,$(STOP_DIR)/5_2_eco.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_ROUTE_ENV) ECO_HOLD_MARGIN=$(STOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(STOP_ECO_SETUP_MARGIN) ECO_PORT_SKEW=$(STOP_ECO_PORT_SKEW) \
	  $(STOP_OPENROAD) $(FLOW_DIR)/stop/eco.tcl)
	@grep -E "^(Design area|SS: |FF: |eco)" $(STOP_DIR)/5_2_eco.log

# fill, final database, DEF and netlist, with timing on extracted parasitics
STOP_FINAL_ENV = TIMING_CORNERS='$(STOP_TIMING_CORNERS)' FILL_CELLS='$(STOP_FILL_CELLS)'
$(STOP_DIR)/6_final.inputs: $(STOP_DIR)/5_2_eco.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/5_2_eco.odb $(STOP_SDC) $(FLOW_DIR)/stop/final.tcl $(FLOW_DIR)/stop/reference.tcl $(STOP_REPORTS_TCL) $(COMMON_TCL),$(STOP_PLACE_ENV) $(STOP_FINAL_ENV))

$(STOP_DIR)/6_final.odb: $(STOP_DIR)/6_final.inputs
	$(call run,$(STOP_DIR)/6_final.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_FINAL_ENV) $(STOP_OPENROAD) $(FLOW_DIR)/stop/final.tcl)
	@grep -E "^(Design area|SS: |FF: |ring_clk|placed cells)" $(STOP_DIR)/6_final.log

# GDS from the final DEF and the kit's cell layouts
$(STOP_DIR)/6_final_gds.inputs: $(STOP_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(STOP_DIR)/6_final.def $(FLOW_DIR)/stop/gds.py,$(STOP_CELL_VTS))

$(STOP_DIR)/6_final.gds: $(STOP_DIR)/6_final_gds.inputs
	$(call run,$(STOP_DIR)/6_final_gds.log,env FLOW_HOME=$(FLOW_HOME) CELL_VTS='$(STOP_CELL_VTS)' \
	  $(PYTHON_EXE) $(FLOW_DIR)/stop/gds.py $(STOP_DIR)/6_final.def $(STOP_DESIGN) $@)

$(STOP_DIR)/6_final.png: $(STOP_DIR)/6_final.gds $(FLOW_DIR)/stop/picture.py
	$(call run,$(STOP_DIR)/6_final_png.log,klayout -zz -r $(FLOW_DIR)/stop/picture.py \
	  -rd layout=$(STOP_DIR)/6_final.gds -rd image=$@ -rd width=$(STOP_PICTURE_WIDTH))

# drop maps of both rails from a sign-off run's ir check, into the documents
# (make stop-ir-maps STOP_IR_RUN=ABSOLUTE_PATH/build/signoff/NAME)
STOP_IR_RUN ?= $(ROOT)/build/signoff/ers_stop
STOP_IR_SUPPLY = 0.7
STOP_IR_LIMIT_PCT = 0.5
.PHONY: stop-ir-maps
stop-ir-maps: $(STOP_DIR)/6_final.odb
	env PICTURE_DB=$(STOP_DIR)/6_final.odb PICTURE_DUMP=$(STOP_DIR)/6_final_dump.txt \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/placement_dump.tcl > $(STOP_DIR)/6_final_dump.log 2>&1
	for net in VDD VSS; do \
	  test -f $(abspath $(STOP_IR_RUN))/ir/$$net.voltage.csv || { echo "missing ir/$$net.voltage.csv"; exit 1; }; \
	  klayout -zz -r $(ROOT)/scripts/ir_map.py -rd dump=$(STOP_DIR)/6_final_dump.txt \
	    -rd voltages=$(abspath $(STOP_IR_RUN))/ir/$$net.voltage.csv -rd net=$$net -rd supply=$(STOP_IR_SUPPLY) \
	    -rd limit_pct=$(STOP_IR_LIMIT_PCT) -rd image=$(ROOT)/doc/images/ers_stop_ir_$$net.png -rd width=1200; \
	done

# abstract and timing views, one session a corner
STOP_VIEW_ENV = VIEW_CLOCK_SLEW='$(STOP_VIEW_CLOCK_SLEW)'
$(STOP_DIR)/views.inputs: $(STOP_DIR)/$(STOP_VIEW_SOURCE) FORCE
	$(call stamp,$@,$(STOP_DIR)/$(STOP_VIEW_SOURCE) $(STOP_SDC) $(FLOW_DIR)/stop/views.tcl $(FLOW_DIR)/handoff/timing_view.tcl \
	  $(COMMON_TCL),$(STOP_PLACE_ENV) $(STOP_VIEW_SOURCE) $(STOP_VIEW_ENV))

$(STOP_DIR)/$(STOP_DESIGN).lef: $(STOP_DIR)/views.inputs
	$(call run,$(STOP_DIR)/views_lef.log,env $(STOP_ENV) $(STOP_PLACE_ENV) VIEW_SOURCE=$(STOP_VIEW_SOURCE) \
	  CORNER=SS VIEW=lef $(STOP_OPENROAD) $(FLOW_DIR)/stop/views.tcl)

$(STOP_DIR)/$(STOP_DESIGN)_%.lib: $(STOP_DIR)/views.inputs
	$(call run,$(STOP_DIR)/views_$*.log,env $(STOP_ENV) $(STOP_PLACE_ENV) $(STOP_VIEW_ENV) VIEW_SOURCE=$(STOP_VIEW_SOURCE) \
	  CORNER=$* VIEW=lib $(STOP_OPENROAD) $(FLOW_DIR)/stop/views.tcl)

stop-clean:
	rm -rf $(STOP_DIR)

include handoff.mk
include reports.mk
