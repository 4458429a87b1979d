# timing and clock reports of both levels from their final databases, flat
# timing across both levels, and the activity of the power virus
# Another copy of a level's results is named by REPORTS_STOP_DIR or
# REPORTS_TOP_DIR, the stop's views and results that the top was built
# against by REPORTS_TOP_VIEWS, the sign-off run of the top by
# REPORTS_SIGNOFF_RUN, and another output folder by REPORTS_OUT.
REPORTS_STOP_DIR ?= $(STOP_DIR)
REPORTS_TOP_DIR ?= $(TOP_DIR)
REPORTS_TOP_VIEWS ?= $(REPORTS_STOP_DIR)
REPORTS_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/ers_top
REPORTS_OUT ?= $(BUILD_DIR)/reports
REPORTS_STOP_SDC ?= $(STOP_SDC)
REPORTS_TOP_SDC ?= $(TOP_SDC)
REPORTS_TOP_SHIFT_SDC ?= $(ROOT)/constraints/ers_top_shift.sdc

REPORTS_CORNERS = SS FF
REPORTS_MODES = func shift
REPORTS_CLOCK_CORNERS = SS TT FF
REPORTS_CELL_VTS = LVT SLVT
REPORTS_PATHS = 5
REPORTS_THREADS = 2
REPORTS_OPENROAD = openroad -no_init -no_splash -threads $(REPORTS_THREADS) -exit
REPORTS_TCL = $(FLOW_DIR)/reports/open.tcl $(FLOW_DIR)/handoff/open.tcl $(COMMON_TCL)

# every timing report holds these sections, in setup and hold, and recovery
# and removal
REPORTS_GROUPS = reg2reg in2reg reg2out in2out gating gated_clock
REPORTS_SECTIONS = $(foreach group,$(REPORTS_GROUPS),$(group):setup $(group):hold) async:recovery async:removal

# each level's constraints by mode, and the stop's views that the top times
# its stops by
REPORTS_ers_stop_SDC_func = $(REPORTS_STOP_SDC)
REPORTS_ers_stop_SDC_shift = $(REPORTS_STOP_SDC)
REPORTS_ers_top_SDC_func = $(REPORTS_TOP_SDC)
REPORTS_ers_top_SDC_shift = $(REPORTS_TOP_SHIFT_SDC)
REPORTS_ers_top_ENV = STOP_VIEWS=$(REPORTS_TOP_VIEWS) \
  $(foreach corner,$(REPORTS_CLOCK_CORNERS),STOP_LIB_$(corner)=$(REPORTS_TOP_VIEWS)/ers_stop_$(corner).lib)
REPORTS_ers_top_CLOCKS = ring_clk fabric_clk
REPORTS_ers_stop_CLOCKS = ring_clk

# The final results are read where they stand and never built from here:
# each level's reports depend on a content stamp of their inputs, which
# stays out of the flow's own rules.
REPORTS_SCRIPTS = $(REPORTS_TCL) $(FLOW_DIR)/reports/timing.tcl $(FLOW_DIR)/reports/clocks.tcl \
  $(FLOW_DIR)/stop/reports.tcl $(FLOW_DIR)/top/trunk.tcl
REPORTS_ers_stop_INPUTS = $(REPORTS_STOP_DIR)/6_final.odb $(REPORTS_STOP_DIR)/6_final.spef $(REPORTS_STOP_SDC)
REPORTS_ers_top_INPUTS = $(REPORTS_TOP_DIR)/6_final.odb $(REPORTS_TOP_DIR)/6_final.spef $(REPORTS_TOP_SDC) \
  $(REPORTS_TOP_SHIFT_SDC) $(foreach corner,$(REPORTS_CLOCK_CORNERS),$(REPORTS_TOP_VIEWS)/ers_stop_$(corner).lib)
REPORTS_FLAT_INPUTS = $(REPORTS_TOP_DIR)/6_final.v $(REPORTS_TOP_DIR)/6_final.spef $(REPORTS_TOP_SDC) $(REPORTS_TOP_SHIFT_SDC) \
  $(REPORTS_TOP_VIEWS)/6_final.v $(REPORTS_TOP_VIEWS)/6_final.spef $(REPORTS_STOP_SDC) \
  $(foreach corner,$(REPORTS_CORNERS),$(REPORTS_TOP_VIEWS)/ers_stop_$(corner).lib) $(ROOT)/scripts/flat_timing.py

# $(call report_rules,DESIGN,RESULTS)
define report_rules
$(REPORTS_OUT)/$(1)/report.inputs: FORCE
	@for file in $(REPORTS_$(1)_INPUTS); do test -f $$$$file || { echo "missing $$$$file"; exit 1; }; done
	$$(call stamp,$$@,$(REPORTS_$(1)_INPUTS) $(REPORTS_SCRIPTS),$(2) $(REPORTS_$(1)_ENV) $(REPORTS_CELL_VTS) $(REPORTS_PATHS))

# insertion delay and skew of each clock at every corner, in func
$(REPORTS_OUT)/$(1)/clocks.txt: $(REPORTS_OUT)/$(1)/report.inputs
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/clocks.log,env FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(REPORTS_THREADS) \
	  CELL_VTS='$(REPORTS_CELL_VTS)' DESIGN=$(1) SOURCE=$(2) SDC=$(REPORTS_$(1)_SDC_func) SIGNOFF_MODE=func \
	  CORNERS='$(REPORTS_CLOCK_CORNERS)' $(REPORTS_$(1)_ENV) $(REPORTS_OPENROAD) $(FLOW_DIR)/reports/clocks.tcl)
	@grep -E "^(clocks|ring_clk|fabric_clk)" $$(@D)/logs/clocks.log > $$@.new
	@for clock in $(REPORTS_$(1)_CLOCKS); do for corner in $(REPORTS_CLOCK_CORNERS); do \
	  grep -q "^$$$$clock $$$$corner: " $$@.new || { echo "$$(@F): no figures of $$$$clock at $$$$corner"; exit 1; }; \
	done; done
	@mv $$@.new $$@
	@cat $$@
endef

# worst paths of each group at one corner in one mode, one session each
# $(call timing_report_rule,DESIGN,RESULTS,CORNER,MODE)
define timing_report_rule
$(REPORTS_OUT)/$(1)/timing_$(3)_$(4).rpt: $(REPORTS_OUT)/$(1)/report.inputs
	@mkdir -p $$(@D)/logs
	$$(call run,$$(@D)/logs/timing_$(3)_$(4).log,env FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(REPORTS_THREADS) \
	  CELL_VTS='$(REPORTS_CELL_VTS)' DESIGN=$(1) SOURCE=$(2) SDC=$(REPORTS_$(1)_SDC_$(4)) SIGNOFF_MODE=$(4) CORNER=$(3) \
	  PATHS=$(REPORTS_PATHS) OUTPUT=$$@.new $(REPORTS_$(1)_ENV) $(REPORTS_OPENROAD) $(FLOW_DIR)/reports/timing.tcl)
	@for section in $(REPORTS_SECTIONS); do \
	  grep -qx "== $$$${section/:/ }" $$@.new || { echo "$$(@F): no section $$$$section"; exit 1; }; \
	done
	@mv $$@.new $$@
	@grep "^summary" $$@
endef

$(eval $(call report_rules,ers_stop,$(REPORTS_STOP_DIR)))
$(eval $(call report_rules,ers_top,$(REPORTS_TOP_DIR)))
$(foreach corner,$(REPORTS_CORNERS),$(foreach mode,$(REPORTS_MODES),\
  $(eval $(call timing_report_rule,ers_stop,$(REPORTS_STOP_DIR),$(corner),$(mode)))\
  $(eval $(call timing_report_rule,ers_top,$(REPORTS_TOP_DIR),$(corner),$(mode)))))

# Flat timing across both levels, by the project's check, whose sessions and
# items doc/checks.rst gives. A miss of setup, hold or link skew is a result
# of the report; a check that could not run, a session that failed, or
# parasitics or clocks that it could not read fail the target.
$(REPORTS_OUT)/flat/report.inputs: FORCE
	@for file in $(REPORTS_FLAT_INPUTS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call stamp,$@,$(REPORTS_FLAT_INPUTS),$(REPORTS_TOP_DIR) $(REPORTS_TOP_VIEWS))

# $(call flat_report_rule,CORNER,MODE)
define flat_report_rule
$(REPORTS_OUT)/flat/$(1)_$(2)/flat.txt: $(REPORTS_OUT)/flat/report.inputs
	@mkdir -p $$(@D)
	@echo "flat timing $(1) $(2)"
	@$(PYTHON) $(ROOT)/scripts/flat_timing.py --corner $(1) --mode $(2) \
	  --top ers_top $(REPORTS_TOP_DIR)/6_final.v $(REPORTS_TOP_DIR)/6_final.spef $(REPORTS_ers_top_SDC_$(2)) \
	  --block ers_stop $(REPORTS_TOP_VIEWS)/6_final.v $(REPORTS_TOP_VIEWS)/6_final.spef $(REPORTS_STOP_SDC) \
	  $(REPORTS_TOP_VIEWS)/ers_stop_$(1).lib --threads $(REPORTS_THREADS) --out $$(@D) > $$@.new 2>&1 || true
	@grep -q "^flat timing of ers_top, $(1) $(2): " $$@.new && ! grep -E "^FAIL (check|session|parasitics|clocks) " $$@.new || \
	  { tail -n 20 $$@.new; echo "failed: see $$@.new"; exit 1; }
	@mv $$@.new $$@
	@grep -E "^(PASS|FAIL|flat)" $$@
endef

$(foreach corner,$(REPORTS_CORNERS),$(foreach mode,$(REPORTS_MODES),$(eval $(call flat_report_rule,$(corner),$(mode)))))

# toggle rates of the virus from the activity that sign-off's power check
# read, written again on every call since the run can change under it
$(REPORTS_OUT)/ers_top/activity.txt: $(ROOT)/scripts/activity_summary.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/activity_summary.py $(REPORTS_SIGNOFF_RUN) > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: timing-reports timing-reports-stop timing-reports-top timing-reports-flat
timing-reports: timing-reports-stop timing-reports-top timing-reports-flat $(REPORTS_OUT)/ers_top/activity.txt
timing-reports-stop: $(foreach corner,$(REPORTS_CORNERS),$(foreach mode,$(REPORTS_MODES),$(REPORTS_OUT)/ers_stop/timing_$(corner)_$(mode).rpt)) \
  $(REPORTS_OUT)/ers_stop/clocks.txt
timing-reports-top: $(foreach corner,$(REPORTS_CORNERS),$(foreach mode,$(REPORTS_MODES),$(REPORTS_OUT)/ers_top/timing_$(corner)_$(mode).rpt)) \
  $(REPORTS_OUT)/ers_top/clocks.txt
timing-reports-flat: $(foreach corner,$(REPORTS_CORNERS),$(foreach mode,$(REPORTS_MODES),$(REPORTS_OUT)/flat/$(corner)_$(mode)/flat.txt))

# one session at a time, for the thread budget
.NOTPARALLEL: timing-reports timing-reports-stop timing-reports-top timing-reports-flat
