# ==========================================================================
# eco1.mk: ECO 1 on the released top, source copy to views
# ==========================================================================

ECO1          := sie_top_eco1
ECO1_DIR      := $(BUILD)/$(ECO1)
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := eco/eco1/rtl.patch eco/eco1/bench.patch

# Files that the patches touch, as named in their headers
ECO1_TOUCHED  := $(sort $(foreach patch,$(ECO1_PATCHES),\
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO1_RTL      := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO1_TOUCHED)),$(ECO1_SRC)/$(file),$(file)))

# A planted fault of the bench's faults list: ECO1_FAULT names one more
# patch, applied to the copy after the ECO's own
ECO1_FAULT ?=

# --------------------------------------------------------------------------
# Patched copy of the touched files
# --------------------------------------------------------------------------
# A patch that no longer applies exactly, without fuzz, stops the build.
$(ECO1_DIR)/stamps/source: $(ECO1_PATCHES) $(ECO1_TOUCHED) $(ECO1_FAULT) FORCE
	@mkdir -p $(dir $@) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(ECO1_FAULT)

$(ECO1_SRC)/applied: $(ECO1_DIR)/stamps/source
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	for file in $(ECO1_TOUCHED); do mkdir -p $(ECO1_SRC)/$$(dirname $$file) && cp $$file $(ECO1_SRC)/$$file; done
	for patch in $(ECO1_PATCHES) $(ECO1_FAULT); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# The copies are made with the patches applied
$(addprefix $(ECO1_SRC)/,$(ECO1_TOUCHED)): $(ECO1_SRC)/applied ;

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/applied

# --------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference for equivalence
# --------------------------------------------------------------------------
$(ECO1_DIR)/stamps/synth: $(ECO1_SRC)/applied $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl flow/common/cells.tcl \
	$(TOP_MACROS) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(ECO1_DIR)/synth/$(TOP).v: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/synth/$(TOP).v: $(ECO1_DIR)/stamps/synth
	$(call synthesize,$(TOP),$(ECO1_RTL),$(TOP_SDC),$(ECO1_DIR)/synth)
	@cat $(ECO1_DIR)/synth/cells.rpt

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/synth/$(TOP).v

include eco/eco1/bench.mk

# --------------------------------------------------------------------------
# Released points: the gates that the change joins hold their terms
# --------------------------------------------------------------------------
# The layout stage names them; the check reads the released netlist.
# eco1-points-fault gives another gate the name of the write branch's AND
# in a copy of that netlist, and passes only when the check fails on it.
ECO1_POINTS       := $(ECO1_DIR)/points.txt
ECO1_POINTS_CHECK  = python3 eco/eco1/find_points.py $(1) $(ASAP7_LIB)

# The released top's final stage writes its netlist beside its database
$(TOP_DIR)/final.v: $(TOP_FINAL) ;

$(ECO1_POINTS): $(TOP_DIR)/final.v eco/eco1/find_points.py
	@mkdir -p $(dir $@)
	@$(call ECO1_POINTS_CHECK,$<) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@ && grep '^PASS' $@

.PHONY: eco1-points eco1-points-fault
eco1-points: $(ECO1_POINTS)

eco1-points-fault: $(TOP_DIR)/final.v eco/eco1/find_points.py
	@mkdir -p $(ECO1_DIR)/faults
	@sed -e 's/ _13220_ (/ _13220_released (/' -e 's/ _13221_ (/ _13220_ (/' $< > $(ECO1_DIR)/faults/points.v
	@$(call ECO1_POINTS_CHECK,$(ECO1_DIR)/faults/points.v) > $(ECO1_DIR)/faults/points.txt; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  point _13220_/Y' $(ECO1_DIR)/faults/points.txt; then \
	  grep '^FAIL' $(ECO1_DIR)/faults/points.txt | sed 's/^/      /'; \
	  echo "PASS  planted fault: another gate named as the write branch's AND is caught"; \
	else echo "FAIL  planted fault: another gate named as the write branch's AND is not caught"; exit 1; fi

# --------------------------------------------------------------------------
# Layout: the change on the released routed top
# --------------------------------------------------------------------------
# Each stage reads the previous one's database and saves its own, with a
# DEF beside it. The first starts from the released top's final database.
ECO1_STAGES := 1_logic 3_fill final

eco1_script_1_logic := eco/eco1/logic.tcl
eco1_script_3_fill  := eco/eco1/fill.tcl
eco1_script_final   := eco/eco1/final.tcl

eco1_input_1_logic := $(TOP_FINAL) $(ECO1_POINTS)
eco1_input_3_fill  := $(ECO1_DIR)/2_route.odb
eco1_input_final   := $(ECO1_DIR)/3_fill.odb

define eco1_stage
$(ECO1_DIR)/stamps/$(1): $(eco1_script_$(1)) $(eco1_input_$(1)) $(TOP_FLOW) $(TOP_CLOCKED) FORCE
	@mkdir -p $$(dir $$@) && $$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(VT_LIST) $$(THREADS)

$(ECO1_DIR)/$(1).odb: export ECO_START = $(TOP_FINAL)
$(ECO1_DIR)/$(1).odb: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/$(1).odb: $(ECO1_DIR)/stamps/$(1)
	$$(call layout,$(eco1_script_$(1)),$(ECO1_DIR)/logs/$(1).log,$(TOP),$(ECO1_DIR))
endef
$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_stage,$(stage))))

# The route holds every released wire but those beside the new cells' pins
# (on M1 and M2, up to ECO1_FREE_MARGIN um away), routes the touched nets
# from a DEF, and reads the result back into a database.
ECO1_FREE_MARGIN := 0.0
ECO1_CELL_LEFS   := $(foreach tag,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(ECO1_DIR)/stamps/2_route: eco/eco1/route.tcl eco/eco1/route_db.tcl eco/eco1/hold_wires.py \
	$(ECO1_DIR)/1_logic.odb $(TOP_FLOW) $(TOP_CLOCKED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO1_DIR)/1_logic.def -- $(VT_LIST) $(THREADS) $(ECO1_FREE_MARGIN)

$(ECO1_DIR)/2_route.odb: export HELD_DEF = $(ECO1_DIR)/2_held.def
$(ECO1_DIR)/2_route.odb: export ROUTED_DEF = $(ECO1_DIR)/2_routed.def
$(ECO1_DIR)/2_route.odb: export HELD_ROUTED_DEF = $(ECO1_DIR)/2_held_routed.def
$(ECO1_DIR)/2_route.odb: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/2_route.odb: $(ECO1_DIR)/stamps/2_route
	python3 eco/eco1/hold_wires.py hold $(ECO1_DIR)/1_logic.def $(ECO1_DIR)/2_held.def $(ECO1_DIR)/2_held.txt \
	  $(ECO1_FREE_MARGIN) eco1_ $(ECO1_CELL_LEFS) | tee $(ECO1_DIR)/logs/2_hold.log | cut -c1-200
	$(call layout,eco/eco1/route.tcl,$(ECO1_DIR)/logs/2_route.log,$(TOP),$(ECO1_DIR))
	python3 eco/eco1/hold_wires.py release $(ECO1_DIR)/2_held_routed.def $(ECO1_DIR)/2_routed.def $(ECO1_DIR)/2_held.txt
	$(call layout,eco/eco1/route_db.tcl,$(ECO1_DIR)/logs/2_route_db.log,$(TOP),$(ECO1_DIR))

ECO1_FINAL := $(ECO1_DIR)/final.odb

# GDS with the lanes merged, as the released top's
$(ECO1_DIR)/final.gds: $(ECO1_FINAL) flow/top/stream_gds.py $(LANE_GDS) $(TOP_MACROS)
	QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd def_file=$(ECO1_DIR)/final.def -rd gds=$@ -rd macros=$(TOP_MACROS) \
	  -rd merged='$(LANE_GDS)' -rd allow_empty='fakeram* fakeregfile*' \
	  -rd vt_list='$(VT_LIST)' -r flow/top/stream_gds.py \
	  > $(ECO1_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/stream_gds.log; exit 1; }

# Routed timing by mode, with the released top's report script
$(ECO1_DIR)/reports/final_%.summary: export MODE = $*
$(ECO1_DIR)/reports/final_%.summary: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/reports/final_%.summary: $(ECO1_FINAL) constraints/sie_top_%.sdc flow/top/report_routed.tcl flow/top/corners.tcl
	$(call layout,flow/top/report_routed.tcl,$(ECO1_DIR)/logs/report_routed_$*.log,$(TOP),$(ECO1_DIR))
	@cat $@

# Paths that the change reaches, at SS and FF
$(ECO1_DIR)/reports/changed_paths.rpt: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/reports/changed_paths.rpt: $(ECO1_FINAL) eco/eco1/report_paths.tcl constraints/sie_top_func.sdc flow/top/corners.tcl
	$(call layout,eco/eco1/report_paths.tcl,$(ECO1_DIR)/logs/report_paths.log,$(TOP),$(ECO1_DIR))
	@grep '^changed' $@

# Views for the hand-off, a corner a session, with the released script
$(ECO1_DIR)/views/sie_top_%.lib: export CORNER = $*
$(ECO1_DIR)/views/sie_top_%.lib: export VIEWS_SDC = $(TOP_DIR)/views/sie_top_views.sdc
$(ECO1_DIR)/views/sie_top_%.lib: private MACRO_LIST = $(TOP_DIR)/views/macros_$*.txt
$(ECO1_DIR)/views/sie_top_%.lib: $(ECO1_FINAL) $(TOP_DIR)/views/sie_top_views.sdc $(TOP_DIR)/views/macros_%.txt \
	flow/top/handoff.tcl flow/common/corners.tcl
	$(call layout,flow/top/handoff.tcl,$(ECO1_DIR)/logs/handoff_$*.log,$(TOP),$(ECO1_DIR))

$(ECO1_DIR)/views/sie_top.lef: $(ECO1_DIR)/views/sie_top_SS.lib

# IR sources of the ECO's configuration from its final grid
.PHONY: eco1-power-sources
eco1-power-sources: export SOURCES_CONFIG = signoff/sie_top_eco1.toml
eco1-power-sources: private MACRO_LIST = $(TOP_MACROS)
eco1-power-sources: $(ECO1_FINAL)
	$(call layout,flow/top/bump_sources.tcl,$(ECO1_DIR)/logs/bump_sources.log,$(TOP),$(ECO1_DIR))
	@grep '^bump_sources' $(ECO1_DIR)/logs/bump_sources.log

# The decoder's area with the new cells marked
doc/figures/sie_top_eco1_cells.png: $(ECO1_FINAL) eco/eco1/picture.tcl $(TOP_MACROS)
	mkdir -p $(dir $@) $(ECO1_DIR)/logs
	QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) RESULTS=$(ECO1_DIR) MACRO_LIST=$(TOP_MACROS) \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -gui -threads $(THREADS) -no_splash -exit eco/eco1/picture.tcl \
	  > $(ECO1_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/picture.log; exit 1; }

.PHONY: eco1-final eco1-timing eco1-views eco1-signoff eco1 eco1-picture
eco1-final:  $(ECO1_FINAL) $(ECO1_DIR)/final.gds
eco1-timing: $(ECO1_DIR)/reports/final_func.summary $(ECO1_DIR)/reports/final_shift.summary \
	$(ECO1_DIR)/reports/changed_paths.rpt
eco1-views:  $(ECO1_DIR)/views/sie_top.lef $(foreach corner,SS TT FF,$(ECO1_DIR)/views/sie_top_$(corner).lib)
eco1-picture: doc/figures/sie_top_eco1_cells.png
eco1: eco1-source eco1-synth eco1-final eco1-timing eco1-views eco1-picture

eco1-signoff: eco1-source eco1-synth eco1-final eco1-power-sources
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sie_top_eco1.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/sie_top_eco1_full

# --------------------------------------------------------------------------
# Own checks on the ECO's top
# --------------------------------------------------------------------------
# Every own check runs again with the ECO's netlist, SPEF and DEF from its
# sign-off run, its patched RTL, and its bench in the lane monitors' runs,
# in a checks folder of its own. The floorplan check reads its final DEF.
ECO1_SIGNOFF_RUN ?= $(BUILD)/signoff/sie_top_eco1_full
ECO1_BENCH       := $(ECO1_SRC)/model/sie_engine_model_pkg.sv tb/sie_lane_monitor_pkg.sv \
	tb/sie_lane_probe_monitor.sv tb/sie_lane_task_checker.sv $(MONITOR_BINDS) $(ECO1_SRC)/tb/sie_top_tb.sv

$(ECO1_DIR)/check_final.rpt: export CHECK_INPUT = $(ECO1_DIR)/final.def
$(ECO1_DIR)/check_final.rpt: private MACRO_LIST = $(TOP_MACROS)
$(ECO1_DIR)/check_final.rpt: $(ECO1_FINAL) flow/top/check_floorplan.tcl
	$(call layout,flow/top/check_floorplan.tcl,$(ECO1_DIR)/logs/check_final.log,$(TOP),$(TOP_DIR))
	cp $(ECO1_DIR)/logs/check_final.log $@

.PHONY: own-checks-eco1
own-checks-eco1: $(ECO1_SRC)/applied $(ECO1_DIR)/synth/$(TOP).v
	@$(MAKE) --no-print-directory own-checks CHECKS_STAGE=final CHECKS=$(BUILD)/checks_eco1 \
	  TOP_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) TOP_LAYOUT=$(ECO1_DIR)/final.def \
	  XCHECK_TOP_RTL='$(sort $(LANE_RTL) $(ECO1_RTL))' MONITOR_RTL='$(sort $(LANE_RTL) $(ECO1_RTL))' \
	  MONITOR_SYNTH_NETLIST=$(ECO1_DIR)/synth/$(TOP).v MONITOR_BENCH='$(ECO1_BENCH)'; status=$$?; \
	$(MAKE) --no-print-directory $(ECO1_DIR)/check_final.rpt > /dev/null 2>&1; \
	if grep -q '^check_floorplan: all passed' $(ECO1_DIR)/check_final.rpt 2>/dev/null; then \
	  echo "PASS  floorplan of the ECO's final top"; \
	else echo "FAIL  floorplan of the ECO's final top, see $(ECO1_DIR)/logs/check_final.log"; status=1; fi; \
	$(MAKE) --no-print-directory eco1-points eco1-points-fault || status=1; \
	$(MAKE) --no-print-directory eco1-released-bench || status=1; \
	exit $$status
