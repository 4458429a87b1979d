TOP_DESIGN ?= ers_top
TOP_SDC ?= $(ROOT)/constraints/ers_top.sdc
TOP_DIR ?= $(BUILD_DIR)/ers_top

# the stop comes in as its abstract and timing views, which the stop's flow makes
TOP_STOP_VIEWS ?= $(BUILD_DIR)/ers_stop
TOP_STOP_LEF = $(TOP_STOP_VIEWS)/ers_stop.lef

# the stop's own RTL stays out, so that its instances remain black boxes
TOP_RTL ?= $(filter-out %/ers_stop.sv,$(call rtl_files,$(TOP_DESIGN)))

# synthesis
# The top's logic is shallow beside the stop's combine loop, so LVT alone maps it.
TOP_CLOCK_PERIOD = 943
TOP_CELL_VTS = LVT

# floorplan, in sites (0.054 um) and rows (0.27 um)
TOP_WEST_SITES = 223
TOP_CHANNEL_SITES = 186
TOP_EAST_SITES = 834
TOP_STRIP_ROWS = 22
TOP_CHANNEL_ROWS = 44
TOP_FABRIC_SITES = 900
TOP_HALO_SITES = 4
TOP_HALO_ROWS = 2
TOP_TAP_DISTANCE = 25

# power grid
# Bumps on a 50 um checkerboard over the block; M9 and M8 strap pairs every
# 6.25 um, one under each bump column and row, 2.0 um wide (the deck's
# widest), since the mesh between the bumps took 9.2 of the 13.4 mV of drop
# at the east edge on run top-route-8; M7 and M6 straps join them to the
# stops and the rows, with two more M6 pairs along the horizontal channel's
# edges. M5 pairs every 5.4 um over the regions that hold rows, and every
# 2.7 um in the vertical channels and end regions, at least the clearance (um)
# from the stops.
TOP_BUMP_PITCH = 50
TOP_BUMP_STRAP_WIDTH = 2.0
TOP_BUMP_STRAP_SPACING = 1.125
TOP_BUMP_STRAP_PITCH = 6.25
TOP_UPPER_STRAP_WIDTH = 0.544
TOP_UPPER_STRAP_PITCH = 10.8
TOP_M5_STRAP_WIDTH = 0.12
TOP_M5_STRAP_SPACING = 0.072
TOP_M5_STRAP_PITCH = 5.4
TOP_M5_STRAP_CLEARANCE = 0.5
TOP_CHANNEL_EDGE_INSET = 1.5
TOP_FABRIC_BAND_TRACKS = 150

# placement
TOP_PLACE_CORNERS = SS
TOP_PLACE_DENSITY = 0.55
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M4-M7
TOP_SIGNAL_RC_LAYERS = M2 M3 M4 M5 M6 M7
TOP_CLOCK_RC_LAYER = M5
TOP_STOP_LIBS = $(foreach corner,$(TOP_PLACE_CORNERS),$(TOP_STOP_VIEWS)/ers_stop_$(corner).lib)

# clock trees and timing repair, at the slow and fast corners
# The trunks and the local trees under their taps take BUFx4 to BUFx12, and the
# branches are then delayed by BUFx4 stages, whose delay driving another BUFx4
# is given by corner. Hold is repaired to 10 ps beyond the 8 ps uncertainty,
# since routing moves it.
TOP_TIMING_CORNERS = SS FF
TOP_TREE_BUFFER_SIZES = 4 8 12
TOP_TREE_CLUSTER_SIZE = 20
TOP_TREE_CLUSTER_DIAMETER = 30
TOP_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L
TOP_BALANCE_STEPS = SS 24 FF 13.5
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 10
TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
TOP_HOLD_BUFFER_PERCENT = 45
TOP_TIMING_LIBS = $(foreach corner,$(TOP_TIMING_CORNERS),$(TOP_STOP_VIEWS)/ers_stop_$(corner).lib)

# routing
# Signals and clocks route on M2 to M7 over M1's pins and rails; M8 and M9 carry
# power alone. The lower layers give up more of their capacity to leave the
# detailed router room for pin access.
TOP_ROUTE_SIGNAL_LAYERS = M2-M7
TOP_ROUTE_CLOCK_LAYERS = M4-M7
TOP_ROUTE_ADJUSTMENTS = M2 0.4 M3 0.3 M4 0.15 M5 0.1 M6 0.1 M7 0.1
TOP_ROUTE_END_ITERATION = 64
# Slew and capacitance are repaired 20% inside the limits on the global route,
# since the extracted wires of the bridge's long nets came out up to 20% over.
TOP_DESIGN_RULE_MARGIN = 20

# final, and the GDS with the routed stop's own
# RVT and SLVT fillers too, for the implants beside the RVT hold cells and the ECO's SLVT swaps
TOP_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_STOP_GDS = $(TOP_STOP_VIEWS)/6_final.gds

# The top's stages run at a fixed thread count, whatever NUM_THREADS says:
# the count of the signed-off build (run top-route-5). Builds at other counts
# came out otherwise from the route stage on, and even at this count a second
# build from a clean clone diverged in the route stage's global route
# (runs/top_route.rst), so a rebuild is not the same layout.
TOP_NUM_THREADS = 14
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_NUM_THREADS) -exit

TOP_ENV = FLOW_DIR=$(FLOW_DIR) RESULTS=$(TOP_DIR) DESIGN=$(TOP_DESIGN) SDC=$(TOP_SDC) \
  NUM_THREADS=$(TOP_NUM_THREADS) CELL_VTS='$(TOP_CELL_VTS)' STOP_LEF=$(TOP_STOP_LEF) \
  STOP_LIB_SS=$(TOP_STOP_VIEWS)/ers_stop_SS.lib STOP_LIB_TT=$(TOP_STOP_VIEWS)/ers_stop_TT.lib \
  STOP_LIB_FF=$(TOP_STOP_VIEWS)/ers_stop_FF.lib
TOP_COMMON_TCL = $(FLOW_DIR)/common/platform.tcl $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/checks.tcl
TOP_STAGE_TCL = $(TOP_COMMON_TCL) $(FLOW_DIR)/top/constraints.tcl $(FLOW_DIR)/top/regions.tcl $(FLOW_DIR)/top/reports.tcl

.PHONY: top-synth top-floorplan top-pdn top-place top-scan top-cts top-route top-eco top-repair top-closure top-flat top-final top-gds top-floorplan-check top-picture top-ir-maps top-clean print-%

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/2_place.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-repair: $(TOP_DIR)/5_4_repair.odb
top-closure: $(TOP_DIR)/5_5_closure.odb
top-flat: $(TOP_DIR)/5_6_flat.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-floorplan-check: $(TOP_DIR)/2_place_floorplan.txt $(TOP_DIR)/6_final_floorplan.txt

# a setting as make sees it, for the floorplan check
print-%:
	@echo '$($*)'

# synthesis
TOP_SYNTH_VALUES = $(TOP_DESIGN) $(TOP_CLOCK_PERIOD) $(TOP_CELL_VTS)
$(TOP_DIR)/1_synth.inputs: $(TOP_STOP_VIEWS)/ers_stop_SS.lib FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_STOP_VIEWS)/ers_stop_SS.lib $(FLOW_DIR)/top/synth.tcl $(FLOW_DIR)/common/platform.tcl,$(TOP_SYNTH_VALUES))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	$(call run,$(TOP_DIR)/1_synth.log,env $(TOP_ENV) RTL_FILES='$(TOP_RTL)' CLOCK_PERIOD=$(TOP_CLOCK_PERIOD) \
	  $(YOSYS) -c $(FLOW_DIR)/top/synth.tcl)
	@grep -E "cells$$|Chip area" $(TOP_DIR)/1_synth_stat.txt

# floorplan
TOP_FLOORPLAN_ENV = WEST_SITES=$(TOP_WEST_SITES) CHANNEL_SITES=$(TOP_CHANNEL_SITES) EAST_SITES=$(TOP_EAST_SITES) \
  STRIP_ROWS=$(TOP_STRIP_ROWS) CHANNEL_ROWS=$(TOP_CHANNEL_ROWS) FABRIC_SITES=$(TOP_FABRIC_SITES) \
  HALO_SITES=$(TOP_HALO_SITES) HALO_ROWS=$(TOP_HALO_ROWS) TAP_DISTANCE=$(TOP_TAP_DISTANCE)
$(TOP_DIR)/2_1_floorplan.inputs: $(TOP_DIR)/1_synth.v $(TOP_STOP_LEF) FORCE
	$(call stamp,$@,$(TOP_DIR)/1_synth.v $(TOP_STOP_LEF) $(TOP_SDC) $(wildcard $(FLOW_DIR)/top/floorplan*.tcl) \
	  $(FLOW_DIR)/top/pins.tcl $(TOP_COMMON_TCL),$(TOP_FLOORPLAN_ENV))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.inputs
	$(call run,$(TOP_DIR)/2_1_floorplan.log,env $(TOP_ENV) $(TOP_FLOORPLAN_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/floorplan.tcl)
	@grep -E "^(die|scan flops|region)" $(TOP_DIR)/2_1_floorplan.log

# power grid
TOP_PDN_ENV = BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_STRAP_WIDTH=$(TOP_BUMP_STRAP_WIDTH) \
  BUMP_STRAP_SPACING=$(TOP_BUMP_STRAP_SPACING) BUMP_STRAP_PITCH=$(TOP_BUMP_STRAP_PITCH) UPPER_STRAP_WIDTH=$(TOP_UPPER_STRAP_WIDTH) \
  UPPER_STRAP_PITCH=$(TOP_UPPER_STRAP_PITCH) M5_STRAP_WIDTH=$(TOP_M5_STRAP_WIDTH) \
  M5_STRAP_SPACING=$(TOP_M5_STRAP_SPACING) M5_STRAP_PITCH=$(TOP_M5_STRAP_PITCH) \
  M5_STRAP_CLEARANCE=$(TOP_M5_STRAP_CLEARANCE) CHANNEL_EDGE_INSET=$(TOP_CHANNEL_EDGE_INSET) \
  FABRIC_BAND_TRACKS=$(TOP_FABRIC_BAND_TRACKS)
$(TOP_DIR)/2_2_pdn.inputs: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/2_1_floorplan.odb $(FLOW_DIR)/top/pdn.tcl $(TOP_COMMON_TCL),$(TOP_PDN_ENV))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_2_pdn.inputs
	$(call run,$(TOP_DIR)/2_2_pdn.log,env $(TOP_ENV) $(TOP_PDN_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/pdn.tcl)
	@grep -E "^(bumps|straps)" $(TOP_DIR)/2_2_pdn.log

# placement
TOP_PLACE_ENV = PLACE_CORNERS='$(TOP_PLACE_CORNERS)' PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  SIGNAL_RC_LAYERS='$(TOP_SIGNAL_RC_LAYERS)' CLOCK_RC_LAYER=$(TOP_CLOCK_RC_LAYER)
$(TOP_DIR)/2_place.inputs: $(TOP_DIR)/2_2_pdn.odb $(TOP_STOP_LIBS) FORCE
	$(call stamp,$@,$(TOP_DIR)/2_2_pdn.odb $(TOP_SDC) $(TOP_STOP_LIBS) $(FLOW_DIR)/top/place.tcl $(TOP_STAGE_TCL),$(TOP_PLACE_ENV))

$(TOP_DIR)/2_place.odb: $(TOP_DIR)/2_place.inputs
	$(call run,$(TOP_DIR)/2_place.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/place.tcl)
	@grep -E "^(cells|port buffers|overflow|wns|tns)" $(TOP_DIR)/2_place.log

# floorplan check of the placed top, ahead of the scan stage, and of the final one
$(TOP_DIR)/%_floorplan.txt: $(TOP_DIR)/%.odb $(ROOT)/scripts/check_floorplan.py
	@echo "$(notdir $@)"
	@openroad -python $(ROOT)/scripts/check_floorplan.py ers_top $< > $@ 2>&1 < /dev/null || { cat $@; exit 1; }
	@tail -n 1 $@

# scan chains through the stops, with lockup latches, and the fabric chain
TOP_SCAN_ENV = HALO_ROWS=$(TOP_HALO_ROWS)
$(TOP_DIR)/3_scan.inputs: $(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place_floorplan.txt FORCE
	$(call stamp,$@,$(TOP_DIR)/2_place.odb $(TOP_SDC) $(TOP_STOP_LIBS) $(FLOW_DIR)/top/scan.tcl $(FLOW_DIR)/top/chains.tcl $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_SCAN_ENV))

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.inputs
	$(call run,$(TOP_DIR)/3_scan.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_SCAN_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/scan.tcl)
	@grep -E "^(scan|ties|cells|wns)" $(TOP_DIR)/3_scan.log

top-clean:
	rm -rf $(TOP_DIR)

# clock trees, the stops' trunk, and repair
TOP_CTS_ENV = TIMING_CORNERS='$(TOP_TIMING_CORNERS)' TREE_BUFFER_SIZES='$(TOP_TREE_BUFFER_SIZES)' \
  TREE_CLUSTER_SIZE=$(TOP_TREE_CLUSTER_SIZE) TREE_CLUSTER_DIAMETER=$(TOP_TREE_CLUSTER_DIAMETER) \
  CLOCK_GATE_CELL=$(TOP_CLOCK_GATE_CELL) BALANCE_STEPS='$(TOP_BALANCE_STEPS)' SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  HOLD_CELLS='$(TOP_HOLD_CELLS)' HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT)
$(TOP_DIR)/4_cts.inputs: $(TOP_DIR)/3_scan.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/3_scan.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/cts.tcl $(FLOW_DIR)/top/trunk.tcl $(FLOW_DIR)/top/chains.tcl \
	  $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_CTS_ENV))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.inputs
	$(call run,$(TOP_DIR)/4_cts.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/cts.tcl)
	@grep -E "^(stop |ring_clk|fabric_clk|cells|SS: |FF: )" $(TOP_DIR)/4_cts.log

# the clock trees balanced again on a global route
TOP_ROUTE_ENV = ROUTE_SIGNAL_LAYERS=$(TOP_ROUTE_SIGNAL_LAYERS) ROUTE_CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) \
  ROUTE_ADJUSTMENTS='$(TOP_ROUTE_ADJUSTMENTS)' ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
  DESIGN_RULE_MARGIN=$(TOP_DESIGN_RULE_MARGIN)
$(TOP_DIR)/5_1_balance.inputs: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/balance.tcl $(FLOW_DIR)/top/trunk.tcl \
	  $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV))

$(TOP_DIR)/5_1_balance.odb: $(TOP_DIR)/5_1_balance.inputs
	$(call run,$(TOP_DIR)/5_1_balance.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/balance.tcl)
	@grep -E "^(ring_clk |fabric_clk |stop_clock_tap)" $(TOP_DIR)/5_1_balance.log

# global and detailed routing, with repair on global-route parasitics
$(TOP_DIR)/5_route.inputs: $(TOP_DIR)/5_1_balance.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_1_balance.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/route.tcl $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) \
	  $(TOP_CTS_ENV) $(TOP_ROUTE_ENV))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.inputs
	$(call run,$(TOP_DIR)/5_route.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/route.tcl)
	@grep -E "^(cells|SS: |FF: |global route|detailed route)" $(TOP_DIR)/5_route.log

# ECO on extracted parasitics: the clock trees and stop taps balanced again
# by whole delay buffers, then setup and hold repaired on the paths, and the
# design routed again on its guides
# Hold cells by their delay at SS (ps) on a light load, from the kit's Liberty.
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_L 20 HB2xp67_ASAP7_75t_L 31 HB3xp67_ASAP7_75t_L 42 HB4xp67_ASAP7_75t_L 55
TOP_ECO_ENV = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_HOLD_CELLS='$(TOP_ECO_HOLD_CELLS)'
$(TOP_DIR)/5_3_eco.inputs: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_route.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/extract.tcl $(FLOW_DIR)/top/eco.tcl \
	  $(FLOW_DIR)/top/eco_procs.tcl $(FLOW_DIR)/top/trunk.tcl $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_eco.inputs
	$(call run,$(TOP_DIR)/5_route_extract.log,env $(TOP_ENV) STAGE=5_route $(TOP_OPENROAD) $(FLOW_DIR)/top/extract.tcl)
	$(call run,$(TOP_DIR)/5_3_eco.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/eco.tcl)
	@grep -E "^(eco|clock balance|stop_clock_tap|ring_clk|fabric_clk|SS: |FF: |detailed route)" $(TOP_DIR)/5_3_eco.log

# repair on the extracted wires of the ECO's routing: delay buffers moved
# ahead of clock gates whose enable misses setup (at most this many a gate),
# a buffer at the driver of each net within the margin (%) of the slew limit,
# SLVT swaps and hold cells as in the ECO, and the design routed again
# A gate whose enable still misses takes up to TOP_REPAIR_GATE_ADDED new delay
# buffers ahead of it. The registers under a moved gate take the clocks' 8 ps
# of hold uncertainty and 10 more; SLVT swaps go in on paths within the setup
# margin (ps).
TOP_REPAIR_GATE_DELAYS = 2
TOP_REPAIR_GATE_ADDED = 2
TOP_REPAIR_SLEW_MARGIN = 10
TOP_REPAIR_HOISTED_HOLD_UNCERTAINTY = 18
TOP_REPAIR_SETUP_MARGIN = 8
# A gate's new delay buffers, in the repair and the closure, also keep the
# registers on port paths under it within the sign-off's port skew limit of
# the clock's mean arrival at every corner (5% of the period at ASAP7), less
# a margin for the moved clock nets, which have no extracted wire yet. Scan
# enable and test mode, held by case analysis in both modes, start no port
# path. (A second build put two buffers ahead of the mesh port's output gate
# and failed port skew at 63.1 ps.)
TOP_PORT_SKEW_LIMIT = 47.15
TOP_PORT_SKEW_MARGIN = 6
# In the closure, a port register more than the limit less this margin (ps)
# before the mean gets a delay buffer of its own; the final routing moved one
# by 7.8 ps past the late side's margin.
TOP_PORT_SKEW_EARLY_MARGIN = 10
TOP_STATIC_INPUTS = scan_en test_mode
TOP_REPAIR_ENV = REPAIR_GATE_DELAYS=$(TOP_REPAIR_GATE_DELAYS) REPAIR_GATE_ADDED=$(TOP_REPAIR_GATE_ADDED) \
  REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) PORT_SKEW_LIMIT=$(TOP_PORT_SKEW_LIMIT) \
  PORT_SKEW_MARGIN=$(TOP_PORT_SKEW_MARGIN) PORT_SKEW_EARLY_MARGIN=$(TOP_PORT_SKEW_EARLY_MARGIN) STATIC_INPUTS='$(TOP_STATIC_INPUTS)' \
  REPAIR_HOISTED_HOLD_UNCERTAINTY=$(TOP_REPAIR_HOISTED_HOLD_UNCERTAINTY) REPAIR_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN)
$(TOP_DIR)/5_4_repair.inputs: $(TOP_DIR)/5_3_eco.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_3_eco.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/extract.tcl $(FLOW_DIR)/top/repair.tcl \
	  $(FLOW_DIR)/top/repair_procs.tcl $(FLOW_DIR)/top/eco_procs.tcl $(FLOW_DIR)/top/trunk.tcl $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) \
	  $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_REPAIR_ENV))

$(TOP_DIR)/5_4_repair.odb: $(TOP_DIR)/5_4_repair.inputs
	$(call run,$(TOP_DIR)/5_3_eco_extract.log,env $(TOP_ENV) STAGE=5_3_eco $(TOP_OPENROAD) $(FLOW_DIR)/top/extract.tcl)
	$(call run,$(TOP_DIR)/5_4_repair.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_REPAIR_ENV) \
	  $(TOP_OPENROAD) $(FLOW_DIR)/top/repair.tcl)
	@grep -E "^(repair|port skew|eco|SS: |FF: |detailed route)" $(TOP_DIR)/5_4_repair.log

# closure on the extracted wires of the repair's routing: a buffer at the
# driver of each net within the margins (%) of the slew and capacitance
# limits, and of each driver slower than TOP_CLOSURE_SLOW_SLEW (ps) on a path
# within TOP_CLOSURE_SETUP_MARGIN (ps) of setup; SLVT swaps on those paths and
# hold cells as in the ECO, and the design routed again. On the paths within
# TOP_CLOSURE_NEAR_SETUP (ps) of setup, a clock gate's enable takes one more
# delay buffer ahead of the gate's clock pin where its registers leave room,
# and hold cells come out where hold keeps its margin without them at every
# corner, or else swap to SLVT where it keeps its margin with the swap; no
# other clock net is edited.
# The closure's last hold cells keep setup at TOP_CLOSURE_SETUP_FLOOR (ps),
# the flow's guard band over sign-off's zero.
TOP_CLOSURE_NEAR_SETUP = 10
TOP_CLOSURE_CAP_MARGIN = 10
TOP_CLOSURE_SETUP_MARGIN = 15
TOP_CLOSURE_SETUP_FLOOR = 10
TOP_CLOSURE_SLOW_SLEW = 150
# clock pins above this slew (ps) at SS get a buffer of their own: about
# 53 ps at TT, against sign-off's 60
TOP_CLOSURE_CLOCK_SLEW = 60
TOP_CLOSURE_ENV = CLOSURE_NEAR_SETUP=$(TOP_CLOSURE_NEAR_SETUP) CLOSURE_CAP_MARGIN=$(TOP_CLOSURE_CAP_MARGIN) CLOSURE_SETUP_MARGIN=$(TOP_CLOSURE_SETUP_MARGIN) \
  CLOSURE_SETUP_FLOOR=$(TOP_CLOSURE_SETUP_FLOOR) CLOSURE_SLOW_SLEW=$(TOP_CLOSURE_SLOW_SLEW) \
  CLOSURE_CLOCK_SLEW=$(TOP_CLOSURE_CLOCK_SLEW)
$(TOP_DIR)/5_5_closure.inputs: $(TOP_DIR)/5_4_repair.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_4_repair.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/extract.tcl $(FLOW_DIR)/top/closure.tcl \
	  $(FLOW_DIR)/top/closure_procs.tcl $(FLOW_DIR)/top/repair_procs.tcl $(FLOW_DIR)/top/eco_procs.tcl $(FLOW_DIR)/top/trunk.tcl \
	  $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_REPAIR_ENV) $(TOP_CLOSURE_ENV))

$(TOP_DIR)/5_5_closure.odb: $(TOP_DIR)/5_5_closure.inputs
	$(call run,$(TOP_DIR)/5_4_repair_extract.log,env $(TOP_ENV) STAGE=5_4_repair $(TOP_OPENROAD) $(FLOW_DIR)/top/extract.tcl)
	$(call run,$(TOP_DIR)/5_5_closure.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_REPAIR_ENV) \
	  $(TOP_CLOSURE_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/closure.tcl)
	@grep -E "^(closure|port skew|eco|SS: |FF: |detailed route)" $(TOP_DIR)/5_5_closure.log

# hold across the levels on the closure's extracted wires: flat sessions in
# sta, with the stop's final netlist and parasitics under each instance, list
# each tile input and top register input short of TOP_FLAT_HOLD_TARGET (ps)
# at either corner in func or shift, and hold cells on the top's side make up
# the shortfall while setup keeps TOP_FLAT_SETUP_FLOOR (ps) flat and in the
# top's own timing. Cells are chosen by their delay at SS (TOP_ECO_HOLD_CELLS)
# and the share of it that they give at each corner, and each round measures
# what the cells gave. Routing every net again after the edits moved flat hold
# at FF by up to 5.5 ps and setup at SS by up to 8.8 ps (run top-route-16,
# whose target was 5 ps and floor 10 ps), so both keep that much beyond the
# flow's guard band of 5 ps of hold and 10 ps of setup. On top-route-17
# (target 10 ps), pins that took no cell moved by -3.2 ps at the 5th
# percentile and at worst by -10.9 ps at FF, on the mesh input port paths,
# whose reference register moved with the routing; the target covers that.
# A top register's pin under the floor whose earlier hold cells stand ahead
# of it gives them up where its hold paths' branches can take their hold, and
# a round serves one branch of a pin, so the rounds allow one more than the
# three that the pins without such cells needed on top-route-23.
TOP_FLAT_HOLD_TARGET = 14
TOP_FLAT_SETUP_FLOOR = 19
TOP_FLAT_ROUNDS = 4
TOP_FLAT_CORNER_SHARES = SS 1.0 FF 0.55
TOP_SHIFT_SDC = $(ROOT)/constraints/ers_top_shift.sdc
TOP_FLAT_STOP_FILES = $(TOP_STOP_VIEWS)/6_final.v $(TOP_STOP_VIEWS)/6_final.spef
TOP_FLAT_ENV = FLAT_HOLD_TARGET=$(TOP_FLAT_HOLD_TARGET) FLAT_SETUP_FLOOR=$(TOP_FLAT_SETUP_FLOOR) \
  FLAT_ROUNDS=$(TOP_FLAT_ROUNDS) FLAT_CORNER_SHARES='$(TOP_FLAT_CORNER_SHARES)' FLAT_CAP_MARGIN=$(TOP_CLOSURE_CAP_MARGIN) FLAT_PORT_FLOOR=$(TOP_FINAL_HOLD_MARGIN) FLAT_LIST=$(TOP_DIR)/5_6_flat.list
$(TOP_DIR)/5_6_flat.inputs: $(TOP_DIR)/5_5_closure.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_5_closure.odb $(TOP_FLAT_STOP_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_TIMING_LIBS) \
	  $(FLOW_DIR)/top/extract.tcl $(FLOW_DIR)/top/flat_inputs.tcl $(FLOW_DIR)/top/flat.tcl $(FLOW_DIR)/top/eco_procs.tcl \
	  $(FLOW_DIR)/top/closure_procs.tcl \
	  $(FLOW_DIR)/top/trunk.tcl $(ROOT)/scripts/flat_needs.py $(ROOT)/scripts/flat_timing.py $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) \
	  $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FLAT_ENV))

$(TOP_DIR)/5_6_flat.odb: $(TOP_DIR)/5_6_flat.inputs
	$(call run,$(TOP_DIR)/5_5_closure_extract.log,env $(TOP_ENV) STAGE=5_5_closure $(TOP_OPENROAD) $(FLOW_DIR)/top/flat_inputs.tcl)
	$(call run,$(TOP_DIR)/5_6_flat_list.log,$(PYTHON) $(ROOT)/scripts/flat_needs.py \
	  --top $(TOP_DESIGN) $(TOP_DIR)/5_5_closure.v $(TOP_DIR)/5_5_closure.spef --block ers_stop $(TOP_FLAT_STOP_FILES) \
	  $(foreach corner,$(TOP_TIMING_CORNERS),--view $(corner) $(TOP_STOP_VIEWS)/ers_stop_$(corner).lib) \
	  --mode func $(TOP_SDC) --mode shift $(TOP_SHIFT_SDC) --corners $(TOP_TIMING_CORNERS) --target $(TOP_FLAT_HOLD_TARGET) \
	  --threads $(TOP_NUM_THREADS) --out $(TOP_DIR)/5_6_flat_sessions --list $(TOP_DIR)/5_6_flat.list)
	@grep -E "^flat needs" $(TOP_DIR)/5_6_flat_list.log
	$(call run,$(TOP_DIR)/5_6_flat.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FLAT_ENV) \
	  $(TOP_OPENROAD) $(FLOW_DIR)/top/flat.tcl)
	@grep -E "^(flat|SS: |FF: |detailed route)" $(TOP_DIR)/5_6_flat.log

# fill, final database, DEF and netlist, with timing on extracted parasitics;
# then threshold swaps on the paths within TOP_FINAL_SETUP_MARGIN (ps) of
# setup at SS, each kept where hold keeps TOP_FINAL_HOLD_MARGIN (ps) at every
# corner, which need no new wire (flow/top/final_swaps.tcl). The margins are
# the flow's guard band. The filled database before the swaps is kept as
# 6_final_fill.odb.
TOP_FINAL_SETUP_MARGIN = 10
TOP_FINAL_HOLD_MARGIN = 5
TOP_FINAL_ENV = TIMING_CORNERS='$(TOP_TIMING_CORNERS)' FILL_CELLS='$(TOP_FILL_CELLS)' \
  FINAL_SETUP_MARGIN=$(TOP_FINAL_SETUP_MARGIN) FINAL_HOLD_MARGIN=$(TOP_FINAL_HOLD_MARGIN)
$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/5_6_flat.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/5_6_flat.odb $(TOP_SDC) $(TOP_TIMING_LIBS) $(FLOW_DIR)/top/final.tcl $(FLOW_DIR)/top/trunk.tcl \
	  $(FLOW_DIR)/top/final_swaps.tcl $(FLOW_DIR)/top/final_report.tcl $(FLOW_DIR)/top/eco_procs.tcl \
	  $(FLOW_DIR)/top/closure_procs.tcl \
	  $(TOP_STAGE_TCL),$(TOP_PLACE_ENV) $(TOP_FINAL_ENV))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	@rm -f $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_fill.odb
	$(call run,$(TOP_DIR)/6_final.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_OPENROAD) $(FLOW_DIR)/top/final.tcl)
	@grep -E "^(cells|SS: |FF: |ring_clk|fabric_clk)" $(TOP_DIR)/6_final.log
	@mv $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_fill.odb
	$(call run,$(TOP_DIR)/6_final_swaps.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_OPENROAD) \
	  $(FLOW_DIR)/top/final_swaps.tcl)
	@grep -E "^(final swaps: round|cells)" $(TOP_DIR)/6_final_swaps.log
	$(call run,$(TOP_DIR)/6_final_report.log,env $(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_OPENROAD) \
	  $(FLOW_DIR)/top/final_report.tcl)
	@grep -E "^(cells|SS: |FF: |ring_clk|fabric_clk)" $(TOP_DIR)/6_final_report.log

# GDS from the final DEF, the kit's cell layouts and the routed stop's GDS
$(TOP_DIR)/6_final_gds.inputs: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/6_final.def $(TOP_STOP_LEF) $(TOP_STOP_GDS) $(FLOW_DIR)/top/gds.py,)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.inputs
	$(call run,$(TOP_DIR)/6_final_gds.log,env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(FLOW_DIR)/top/gds.py \
	  $(TOP_DIR)/6_final.def $(TOP_DESIGN) $(TOP_STOP_LEF) $(TOP_STOP_GDS) $@)
	@tail -n 1 $(TOP_DIR)/6_final_gds.log

# picture of the routed top, M2 to M7: at this scale the rows' M1 rails fill
# every pixel and hide the rest
# The layer list is a variable, since a comma in call's argument would end it.
TOP_PICTURE_WIDTH = 2400
TOP_PICTURE_LAYERS = 20,30,40,50,60,70
top-picture: $(TOP_DIR)/6_final.png
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.gds $(FLOW_DIR)/stop/picture.py
	$(call run,$(TOP_DIR)/6_final_png.log,klayout -zz -r $(FLOW_DIR)/stop/picture.py \
	  -rd layout=$(TOP_DIR)/6_final.gds -rd image=$@ -rd width=$(TOP_PICTURE_WIDTH) -rd layers=$(TOP_PICTURE_LAYERS))

# drop maps of both rails from a sign-off run's ir check, into the documents
# (make top-ir-maps TOP_IR_RUN=ABSOLUTE_PATH/build/signoff/NAME; relative paths count from flow/)
TOP_IR_RUN ?= $(ROOT)/build/signoff/ers_top
TOP_IR_SUPPLY = 0.7
TOP_IR_LIMIT_PCT = 1.9
top-ir-maps: $(TOP_DIR)/6_final.odb
	env PICTURE_DB=$(TOP_DIR)/6_final.odb PICTURE_DUMP=$(TOP_DIR)/6_final_dump.txt \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/placement_dump.tcl > $(TOP_DIR)/6_final_dump.log 2>&1
	for net in VDD VSS; do \
	  klayout -zz -r $(ROOT)/scripts/ir_map.py -rd dump=$(TOP_DIR)/6_final_dump.txt \
	    -rd voltages=$(abspath $(TOP_IR_RUN))/ir/$$net.voltage.csv -rd net=$$net -rd supply=$(TOP_IR_SUPPLY) \
	    -rd limit_pct=$(TOP_IR_LIMIT_PCT) -rd image=$(ROOT)/doc/images/ers_top_ir_$$net.png -rd width=1600; \
	done
