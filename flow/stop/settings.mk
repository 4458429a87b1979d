STOP_DESIGN ?= ers_stop
STOP_SDC ?= $(ROOT)/constraints/ers_stop.sdc

# synthesis
# LVT maps the flops and most logic, for the combine loop's gate count, and abc takes SLVT
# only where a path needs it
STOP_CLOCK_PERIOD = 943
STOP_CELL_VTS = LVT SLVT

# floorplan
# The outline of RTL freeze, 121.284 by 81.000 um, stays: 52% of the scan-ready cells then, at 1.5:1.
STOP_CORE_UTILIZATION = 0.52
STOP_CORE_ASPECT = 1.5
STOP_DIE_SITES = 2246
STOP_DIE_ROWS = 300
STOP_TAP_DISTANCE = 25

# power grid
# M5 strap pairs every 5.4 um, which are also the tile's supply pins. The
# offset centres the 22 pairs on the outline (3.594 um to the west edge,
# 3.978 um to the east): at 2.7 um the rails ran 4.932 um past the last pair
# to the east edge, where the tile's worst drop lay under the slot-data virus
# (3.20 mV on VDD at 121.0 x 48.6 um, 0.457%).
STOP_STRAP_WIDTH = 0.12
STOP_STRAP_SPACING = 0.072
STOP_STRAP_PITCH = 5.4
STOP_STRAP_OFFSET = 3.654

# placement
STOP_PLACE_CORNERS = SS
STOP_PLACE_DENSITY = 0.62
STOP_SIGNAL_LAYERS = M2-M5
STOP_CLOCK_LAYERS = M4-M5
STOP_SIGNAL_RC_LAYERS = M2 M3 M4 M5
STOP_CLOCK_RC_LAYER = M5

# clock tree and timing repair, at the slow and fast corners
# BUFx12 at the root and BUFx4 to BUFx12 below it, with the tree's wires estimated on M5. Hold is
# repaired to 10 ps at FF beyond the 8 ps uncertainty, since routing moves it by a few ps.
STOP_TIMING_CORNERS = SS FF
STOP_TREE_BUFFER_SIZES = 4 8 12
STOP_TREE_CLUSTER_SIZE = 20
STOP_TREE_CLUSTER_DIAMETER = 30
STOP_TREE_FAR_SINK = 45
# a net between tree buffers whose loads span more than this (um, half perimeter) is cut in two
STOP_TREE_SPLIT_SPAN = 80
STOP_TREE_OPTIONS ?=
STOP_SETUP_MARGIN = 10
STOP_HOLD_MARGIN = 10
STOP_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
STOP_HOLD_BUFFER_PERCENT = 45

# routing
# The lower layers give up more of their capacity, to leave the detailed router room for pin access.
# M2 at 0.6 overflowed, since the ring buses load the horizontal layers.
STOP_ROUTE_SIGNAL_LAYERS = M2-M5
STOP_ROUTE_CLOCK_LAYERS = M4-M5
STOP_ROUTE_ADJUSTMENTS = M2 0.4 M3 0.3 M4 0.15 M5 0.1
STOP_ROUTE_END_ITERATION = 64
STOP_ROUTE_REPAIR_ROUNDS = 4
STOP_DESIGN_RULE_MARGIN = 20

# ECO
# The flow's final report closes to a guard band over sign-off's zero: setup +12 ps at SS, since
# sign-off's extraction read up to 1.4 ps worse and builds spread by a few ps, and hold +6 ps.
STOP_ECO_SETUP_MARGIN = 12
# Port registers' clock is brought within this of the mean arrival (ps) at SS and FF, inside
# sign-off's 47.15 ps: final extraction read the same offsets as the ECO's on stop-route-14.
STOP_ECO_PORT_SKEW = 42
STOP_ECO_HOLD_MARGIN = 6

# final
STOP_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
STOP_PICTURE_WIDTH = 1200

# views
# from the final database once it exists, else from placement
STOP_VIEW_SOURCE ?= $(if $(wildcard $(STOP_DIR)/6_final.odb),6_final.odb,2_place.odb)
STOP_VIEW_CORNERS = SS TT FF
# slew (ps) of the top's clock tap at the stop's clock pin, by corner: the
# largest of the eight taps in run top-route-14 (34.4, 25.0 and 20.1 ps),
# rounded up
STOP_VIEW_CLOCK_SLEW = SS 35 TT 26 FF 21
