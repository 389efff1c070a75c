# ==========================================================================
# period_read.mk: the routed levels read at another core period, by group
# ==========================================================================
# make period-read READ_PERIOD_PS=909 reads, with nothing rebuilt or changed,
# the lane and the top as make builds them, and the flat netlist of the top
# with its lanes, in the functional mode with clk_core at READ_PERIOD_PS:
# setup at SS and hold at FF, one session each. The committed constraints
# stay as they are. Release 1.5 was read with it at its tag's layout
# (revision B's top and ECO 2's), and revision C with the same groups.
# TOP_LEVEL=sie_top_rect reads the rectangle in a folder of its own.

READ_PERIOD_PS   ?= 909
READ_SLACK_LIMIT ?= 0
READ_DIR         := $(BUILD)/period_read_$(READ_PERIOD_PS)$(if $(filter-out 0,$(READ_SLACK_LIMIT)),_under_$(READ_SLACK_LIMIT))$(if $(TOP_LEVEL_FILE),_$(TOP_LEVEL))
READ_SCRIPTS   := flow/period_read/read.tcl flow/period_read/groups.tcl
READ_RUNS      := $(foreach level,lane top flat,$(foreach corner,SS FF,$(level)_$(corner)))

# $(call read_common,RUN,CORNER): the settings that every session takes
read_common = export READ_PERIOD_PS=$(READ_PERIOD_PS) READ_SLACK_LIMIT=$(READ_SLACK_LIMIT) READ_CORNER=$(2) READ_OUT=$(READ_DIR)/$(1)_$(2)

$(READ_DIR)/lane_%/paths.txt: $(LANE_FINAL) constraints/sie_lane_func.sdc $(READ_SCRIPTS)
	$(call read_common,lane,$*) READ_LEVEL=lane READ_DB=$(LANE_FINAL) READ_SDC=constraints/sie_lane_func.sdc; \
	  $(call layout,flow/period_read/read.tcl,$(READ_DIR)/logs/lane_$*.log,$(LANE),$(READ_DIR))

$(READ_DIR)/top_%/paths.txt: $(TOP_FINAL) $(LANE_VIEWS_DIR)/sie_lane_%.lib constraints/sie_top_func.sdc $(READ_SCRIPTS)
	$(call read_common,top,$*) READ_LEVEL=top READ_DB=$(TOP_FINAL) READ_SDC=constraints/sie_top_func.sdc \
	  READ_LANE_LIB=$(LANE_VIEWS_DIR)/sie_lane_$*.lib; \
	  $(call layout,flow/period_read/read.tcl,$(READ_DIR)/logs/top_$*.log,$(TOP),$(READ_DIR))

$(READ_DIR)/flat_%/paths.txt: $(LANE_FINAL) $(TOP_FINAL) $(HANDOFF)/$(LANE)/$(LANE)_%.spef \
	$(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL)_%.spef constraints/sie_top_func.sdc $(READ_SCRIPTS)
	$(call read_common,flat,$*) READ_LEVEL=flat READ_SDC=constraints/sie_top_func.sdc \
	  READ_NETLISTS='$(LANE_DIR)/final.v $(TOP_DIR)/final.v' \
	  READ_SPEFS='$(HANDOFF)/$(LANE)/$(LANE)_$*.spef $(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL)_$*.spef' \
	  READ_LANES='$(CHECKS_LANE_INSTANCES)'; \
	  $(call layout,flow/period_read/read.tcl,$(READ_DIR)/logs/flat_$*.log,$(TOP),$(READ_DIR))

# The table of groups at each level, from every run's failing endpoints
$(READ_DIR)/table.txt: $(foreach run,$(READ_RUNS),$(READ_DIR)/$(run)/paths.txt) flow/period_read/table.tcl
	tclsh flow/period_read/table.tcl $(READ_DIR) $(READ_PERIOD_PS) $(READ_SLACK_LIMIT) $(READ_RUNS) > $@.tmp && mv $@.tmp $@
	@cat $@

.PHONY: period-read
period-read: $(READ_DIR)/table.txt
