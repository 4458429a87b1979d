# hand-off views of both levels, from their final databases
# Another copy of a level's results is named by HANDOFF_STOP_DIR or
# HANDOFF_TOP_DIR, and another output folder by HANDOFF_OUT.
HANDOFF_STOP_DIR ?= $(STOP_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_OUT ?= $(BUILD_DIR)/handoff
HANDOFF_STOP_SDC ?= $(STOP_SDC)
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_TOP_SHIFT_SDC ?= $(ROOT)/constraints/ers_top_shift.sdc

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_CELL_VTS = LVT SLVT
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SESSION_TCL = $(FLOW_DIR)/handoff/open.tcl $(COMMON_TCL)

# the top's supply pins, one a bump, cut to the bump's pad (um), the width
# that the grid's feed points for sign-off assume
HANDOFF_BUMP_PAD = 16

# each level's constraints by mode, and what the top adds: the stop's views
# that it was closed with for its own views, the bumps for its abstract, and
# the stop's hand-off views for reading its own back
HANDOFF_ers_stop_SDC_func = $(HANDOFF_STOP_SDC)
HANDOFF_ers_stop_SDC_shift = $(HANDOFF_STOP_SDC)
HANDOFF_ers_top_SDC_func = $(HANDOFF_TOP_SDC)
HANDOFF_ers_top_SDC_shift = $(HANDOFF_TOP_SHIFT_SDC)
HANDOFF_ers_stop_ENV = VIEW_CLOCK_SLEW='$(STOP_VIEW_CLOCK_SLEW)'
HANDOFF_ers_top_ENV = STOP_VIEWS=$(HANDOFF_STOP_DIR)
HANDOFF_ers_top_INPUTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STOP_DIR)/ers_stop_$(corner).lib)
HANDOFF_ers_top_ABSTRACT_ENV = BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(HANDOFF_BUMP_PAD)
HANDOFF_ers_top_READ_ENV = STOP_HANDOFF=$(HANDOFF_OUT)/ers_stop
HANDOFF_ers_top_READ_INPUTS = $(HANDOFF_OUT)/ers_stop/ers_stop.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/ers_stop/ers_stop_$(corner).lib)
HANDOFF_ers_top_NETLISTS = $(HANDOFF_OUT)/ers_stop/ers_stop

# views of a level, and their reading back by the tools that integration uses
# $(call handoff_views,DESIGN)
handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.odb .gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(addprefix $(HANDOFF_OUT)/$(1)/logs/,read_views.pass read_netlist.pass $(foreach mode,$(HANDOFF_MODES),read_timing_$(mode).pass))

# $(call handoff_rules,DESIGN,RESULTS)
define handoff_rules
$(HANDOFF_OUT)/$(1)/$(1).odb: $(2)/6_final.odb
	@mkdir -p $$(@D)/logs
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)/logs
	cp $$< $$@

# The flow's extraction serves every corner: the kit's rules hold one process
# corner, and sign-off's extraction of each corner is the same file.
$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(2)/6_final.odb
	@mkdir -p $$(@D)/logs
	cp $(2)/6_final.spef $$@

$(HANDOFF_OUT)/$(1)/$(1).lef: $(2)/6_final.odb $(FLOW_DIR)/handoff/abstract.tcl
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/lef.log,env SOURCE=$(2) OUTPUT=$$@ $$(HANDOFF_$(1)_ABSTRACT_ENV) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff/abstract.tcl)

$(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1).pg.v &: $(2)/6_final.odb $(FLOW_DIR)/handoff/netlist.tcl
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/netlist.log,env SOURCE=$(2) OUTPUT=$(HANDOFF_OUT)/$(1)/$(1) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff/netlist.tcl)

# timing views in func, one session a corner
$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(2)/6_final.odb $$(HANDOFF_$(1)_SDC_func) $$(HANDOFF_$(1)_INPUTS) \
  $(FLOW_DIR)/handoff/timing_model.tcl $(FLOW_DIR)/handoff/timing_view.tcl $(HANDOFF_SESSION_TCL)
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/lib_$$*.log,env FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(HANDOFF_THREADS) CELL_VTS='$(HANDOFF_CELL_VTS)' \
	  DESIGN=$(1) SOURCE=$(2) SPEF=$(2)/6_final.spef SDC=$$(HANDOFF_$(1)_SDC_func) SIGNOFF_MODE=func CORNER=$$* \
	  OUTPUT=$$@ $$(HANDOFF_$(1)_ENV) $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff/timing_model.tcl)

# constraints by mode, written out as read on the routed design
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $$(HANDOFF_$(1)_SDC_func) $$(HANDOFF_$(1)_SDC_shift) $$(HANDOFF_$(1)_INPUTS) \
  $(FLOW_DIR)/handoff/constraints.tcl $(FLOW_DIR)/handoff/check_sdc.tcl $(HANDOFF_SESSION_TCL)
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/sdc_$$*.log,env FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(HANDOFF_THREADS) CELL_VTS='$(HANDOFF_CELL_VTS)' \
	  SOURCE=$(2) SPEF=$(2)/6_final.spef SDC=$$(HANDOFF_$(1)_SDC_$$*) SIGNOFF_MODE=$$* CORNERS='$(HANDOFF_CORNERS)' \
	  OUTPUT=$$@ $$(HANDOFF_$(1)_ENV) $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff/constraints.tcl)
	@grep "^constraints" $$(@D)/logs/sdc_$$*.log
	@env CHECKED_SDC=$$@ $(HANDOFF_STA) $(FLOW_DIR)/handoff/check_sdc.tcl

# reading back: LEF and Liberty in OpenROAD, the netlists in Yosys, and the
# netlist with Liberty, SPEF and SDC in OpenSTA
$(HANDOFF_OUT)/$(1)/logs/read_views.pass: $(HANDOFF_OUT)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib) \
  $(FLOW_DIR)/handoff/read_views.tcl
	$$(call run,$$(@D)/read_views.log,env FLOW_DIR=$(FLOW_DIR) CELL_VTS='$(HANDOFF_CELL_VTS)' DESIGN=$(1) \
	  HANDOFF=$(HANDOFF_OUT)/$(1) CORNERS='$(HANDOFF_CORNERS)' $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff/read_views.tcl)
	@grep -E "^(lef|liberty)" $$(@D)/read_views.log
	@touch $$@

$(HANDOFF_OUT)/$(1)/logs/read_netlist.pass: $(HANDOFF_OUT)/$(1)/$(1).v $$(HANDOFF_$(1)_READ_INPUTS) $(FLOW_DIR)/handoff/read_netlist.tcl
	$$(call run,$$(@D)/read_netlist.log,env TMPDIR=/tmp FLOW_DIR=$(FLOW_DIR) CELL_VTS='$(HANDOFF_CELL_VTS)' DESIGN=$(1) \
	  NETLISTS='$$(HANDOFF_$(1)_NETLISTS) $(HANDOFF_OUT)/$(1)/$(1)' LOGS=$$(@D) $(YOSYS) -c $(FLOW_DIR)/handoff/read_netlist.tcl)
	@grep "^netlist" $$(@D)/read_netlist.log
	@touch $$@

$(HANDOFF_OUT)/$(1)/logs/read_timing_%.pass: $(HANDOFF_OUT)/$(1)/$(1)_%.sdc $(HANDOFF_OUT)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef) $$(HANDOFF_$(1)_READ_INPUTS) $(FLOW_DIR)/handoff/read_timing.tcl
	$$(call run,$$(@D)/read_timing_$$*.log,env FLOW_DIR=$(FLOW_DIR) CELL_VTS='$(HANDOFF_CELL_VTS)' DESIGN=$(1) \
	  HANDOFF=$(HANDOFF_OUT)/$(1) MODE=$$* CORNERS='$(HANDOFF_CORNERS)' $$(HANDOFF_$(1)_READ_ENV) \
	  $(HANDOFF_STA) $(FLOW_DIR)/handoff/read_timing.tcl)
	@grep -E "^(netlist|parasitics|constraints|timing)" $$(@D)/read_timing_$$*.log
	@touch $$@
endef

$(eval $(call handoff_rules,ers_stop,$(HANDOFF_STOP_DIR)))
$(eval $(call handoff_rules,ers_top,$(HANDOFF_TOP_DIR)))

.PHONY: handoff handoff-stop handoff-top
handoff: handoff-stop handoff-top
handoff-stop: $(call handoff_views,ers_stop)
handoff-top: $(call handoff_views,ers_top)

# one session at a time, for the thread budget
.NOTPARALLEL: handoff handoff-stop handoff-top
