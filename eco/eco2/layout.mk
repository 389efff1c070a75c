# ==========================================================================
# layout.mk: ECO 2 on revision B's routed top
# ==========================================================================

PYTHON_EXE    ?= python3
ECO2_FINAL    := $(ECO2_DIR)/final.odb
ECO2_SPARES   := eco/eco2/spares_used.csv
ECO2_CONFIG_RTL = $(ECO2_SRC)/rtl/top/sie_config.sv
ECO2_LEFS     := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# The patched copy's metal-ID value, as the RTL gives it
eco2_metal_id = $$(sed -n "s/.*REVISION_LOW *= *8'h\([0-9a-fA-F][0-9a-fA-F]\);.*/0x\1/p" $(ECO2_CONFIG_RTL))

# --------------------------------------------------------------------------
# Connections: spares and metal-ID ties
# --------------------------------------------------------------------------
$(ECO2_DIR)/stamps/1_logic: eco/eco2/logic.tcl $(TOP_FINAL) $(ECO2_CONFIG_RTL) flow/common/spares.tcl \
	$(TOP_FLOW) FORCE
	@mkdir -p $(dir $@) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST) $(THREADS)

$(ECO2_DIR)/1_logic.odb: export ECO_START = $(TOP_FINAL)
$(ECO2_DIR)/1_logic.odb: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/1_logic.odb: $(ECO2_DIR)/stamps/1_logic
	METAL_ID_VALUE=$(eco2_metal_id) && test -n "$$METAL_ID_VALUE" && export METAL_ID_VALUE && \
	$(call layout,eco/eco2/logic.tcl,$(ECO2_DIR)/logs/1_logic.log,$(TOP),$(ECO2_DIR))
	@grep '^logic: .*moved\|^logic: metal-ID' $(ECO2_DIR)/logs/1_logic.log

# The committed table of used spares is what the connections stage wrote
.PHONY: eco2-spares-table
eco2-spares-table: $(ECO2_DIR)/1_logic.odb
	@if cmp -s $(ECO2_DIR)/spares_used.csv $(ECO2_SPARES); then \
	  echo "PASS  used spares as $(ECO2_SPARES) lists them"; \
	else diff $(ECO2_SPARES) $(ECO2_DIR)/spares_used.csv | head -20; \
	  echo "FAIL  used spares differ from $(ECO2_SPARES)"; exit 1; fi

# --------------------------------------------------------------------------
# Route: branches among held wiring, spliced into the DEF
# --------------------------------------------------------------------------
$(ECO2_DIR)/stamps/2_route: eco/eco2/branches.py eco/eco2/route.tcl eco/eco2/route_db.tcl \
	$(ECO2_DIR)/1_logic.odb $(TOP_FLOW) $(TOP_CLOCKED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO2_DIR)/1_logic.def $(ECO2_DIR)/1_logic_changes.txt \
	  -- $(VT_LIST) $(THREADS)

$(ECO2_DIR)/2_route.odb: export SCRATCH_DEF = $(ECO2_DIR)/2_scratch.def
$(ECO2_DIR)/2_route.odb: export ROUTED_SCRATCH_DEF = $(ECO2_DIR)/2_scratch_routed.def
$(ECO2_DIR)/2_route.odb: export SPLICED_DEF = $(ECO2_DIR)/2_spliced.def
$(ECO2_DIR)/2_route.odb: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/2_route.odb: $(ECO2_DIR)/stamps/2_route
	python3 eco/eco2/branches.py prepare $(ECO2_DIR)/1_logic.def $(ECO2_DIR)/1_logic_changes.txt \
	  $(ECO2_DIR)/2_cut.def $(ECO2_DIR)/2_scratch.def $(ECO2_DIR)/2_branches.txt $(ECO2_LEFS) \
	  > $(ECO2_DIR)/logs/2_prepare.log || { tail -5 $(ECO2_DIR)/logs/2_prepare.log; exit 1; }
	@grep -v '^cut: .*[(]' $(ECO2_DIR)/logs/2_prepare.log | cut -c1-160
	$(call layout,eco/eco2/route.tcl,$(ECO2_DIR)/logs/2_route.log,$(TOP),$(ECO2_DIR))
	python3 eco/eco2/branches.py check $(ECO2_DIR)/2_scratch.def $(ECO2_DIR)/2_branches.txt \
	  $(ECO2_DIR)/reports/2_route_drc.rpt > $(ECO2_DIR)/reports/2_route_check.rpt; \
	  status=$$?; cat $(ECO2_DIR)/reports/2_route_check.rpt; exit $$status
	python3 eco/eco2/branches.py splice $(ECO2_DIR)/2_cut.def $(ECO2_DIR)/2_scratch_routed.def \
	  $(ECO2_DIR)/2_branches.txt $(ECO2_DIR)/2_spliced.def
	$(call layout,eco/eco2/route_db.tcl,$(ECO2_DIR)/logs/2_route_db.log,$(TOP),$(ECO2_DIR))
	@grep '^route:\|^corner' $(ECO2_DIR)/logs/2_route_db.log

# A report that names a routed net fails the check, as the first route
# with cluster 09 did; eco2-route-check-fault plants one such violation
.PHONY: eco2-route-check-fault
eco2-route-check-fault: $(ECO2_DIR)/2_route.odb
	@mkdir -p $(ECO2_DIR)/faults
	@sed '0,/^violation type:/s//violation type: Short\n\tsrcs: net:eco2_data_8 net:spare_08_low\n\tbbox = (180.0000, 119.0000) - (180.0180, 119.0180) on Layer M2\n&/' \
	  $(ECO2_DIR)/reports/2_route_drc.rpt > $(ECO2_DIR)/faults/route_drc.rpt
	@if python3 eco/eco2/branches.py check $(ECO2_DIR)/2_scratch.def $(ECO2_DIR)/2_branches.txt $(ECO2_DIR)/faults/route_drc.rpt \
	    > $(ECO2_DIR)/faults/route_check.log 2>&1; then \
	  echo "FAIL  planted fault: a short on a routed net passes the route check"; exit 1; \
	else grep 'routed net:' $(ECO2_DIR)/faults/route_check.log | sed 's/^/      /'; \
	  echo "PASS  planted fault: a short on a routed net fails the route check"; fi

# --------------------------------------------------------------------------
# Final database, GDS, timing and views
# --------------------------------------------------------------------------
$(ECO2_FINAL): private MACRO_LIST = $(TOP_MACROS)
$(ECO2_FINAL): $(ECO2_DIR)/2_route.odb eco/eco2/final.tcl
	$(call layout,eco/eco2/final.tcl,$(ECO2_DIR)/logs/final.log,$(TOP),$(ECO2_DIR))

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_FINAL) ;

$(ECO2_DIR)/final.gds: $(ECO2_FINAL) flow/top/stream_gds.py $(LANE_GDS) $(TOP_MACROS)
	QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd def_file=$(ECO2_DIR)/final.def -rd gds=$@ -rd macros=$(TOP_MACROS) \
	  -rd merged='$(LANE_GDS)' -rd allow_empty='fakeram* fakeregfile*' \
	  -rd vt_list='$(VT_LIST)' -r flow/top/stream_gds.py \
	  > $(ECO2_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/stream_gds.log; exit 1; }

$(ECO2_DIR)/reports/final_%.summary: export MODE = $*
$(ECO2_DIR)/reports/final_%.summary: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/reports/final_%.summary: $(ECO2_FINAL) constraints/sie_top_%.sdc flow/top/report_routed.tcl \
	flow/top/corners.tcl
	$(call layout,flow/top/report_routed.tcl,$(ECO2_DIR)/logs/report_routed_$*.log,$(TOP),$(ECO2_DIR))
	@cat $@

$(ECO2_DIR)/reports/changed_paths.rpt: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/reports/changed_paths.rpt: $(ECO2_FINAL) eco/eco2/report_paths.tcl constraints/sie_top_func.sdc \
	flow/top/corners.tcl
	$(call layout,eco/eco2/report_paths.tcl,$(ECO2_DIR)/logs/report_paths.log,$(TOP),$(ECO2_DIR))
	@grep '^changed\|^epoch\|^kind' $@

# Views for the hand-off, a corner a session, with the released script
$(ECO2_DIR)/views/sie_top_%.lib: export CORNER = $*
$(ECO2_DIR)/views/sie_top_%.lib: export VIEWS_SDC = $(TOP_DIR)/views/sie_top_views.sdc
$(ECO2_DIR)/views/sie_top_%.lib: private MACRO_LIST = $(TOP_DIR)/views/macros_$*.txt
$(ECO2_DIR)/views/sie_top_%.lib: $(ECO2_FINAL) $(TOP_DIR)/views/sie_top_views.sdc $(TOP_DIR)/views/macros_%.txt \
	flow/top/handoff.tcl flow/common/corners.tcl
	$(call layout,flow/top/handoff.tcl,$(ECO2_DIR)/logs/handoff_$*.log,$(TOP),$(ECO2_DIR))

$(ECO2_DIR)/views/sie_top.lef: $(ECO2_DIR)/views/sie_top_SS.lib

.PHONY: eco2-final eco2-timing eco2-views eco2-layout
eco2-final:  $(ECO2_FINAL) $(ECO2_DIR)/final.gds
eco2-timing: $(ECO2_DIR)/reports/final_func.summary $(ECO2_DIR)/reports/final_shift.summary \
	$(ECO2_DIR)/reports/changed_paths.rpt
eco2-views:  $(ECO2_DIR)/views/sie_top.lef $(foreach corner,SS TT FF,$(ECO2_DIR)/views/sie_top_$(corner).lib)
eco2-layout: eco2-final eco2-spares-table eco2-timing eco2-views

# --------------------------------------------------------------------------
# Sign-off of the ECO's top, after the lane's own whole run
# --------------------------------------------------------------------------
# The bump sources are revision B's: the ECO leaves M8 and M9 as they are
.PHONY: eco2-power-sources eco2-signoff
eco2-power-sources: export SOURCES_CONFIG = signoff/sie_top_eco2.toml
eco2-power-sources: private MACRO_LIST = $(TOP_MACROS)
eco2-power-sources: $(ECO2_FINAL)
	$(call layout,flow/top/bump_sources.tcl,$(ECO2_DIR)/logs/bump_sources.log,$(TOP),$(ECO2_DIR))
	@grep '^bump_sources' $(ECO2_DIR)/logs/bump_sources.log

eco2-signoff: eco2-source eco2-synth eco2-final eco2-power-sources
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sie_top_eco2.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/sie_top_eco2_full

# Changed places that the sign-off DRC's windows met, from its run's clips
ECO2_SIGNOFF_RUN ?= $(BUILD)/signoff/sie_top_eco2_full

.PHONY: eco2-drc-windows
eco2-drc-windows: $(ECO2_DIR)/2_route.odb eco/eco2/drc_windows.py
	@test -d $(ECO2_SIGNOFF_RUN)/drc || { echo "FAIL  no sign-off DRC run in $(ECO2_SIGNOFF_RUN)"; exit 1; }
	$(PYTHON_EXE) eco/eco2/drc_windows.py $(ECO2_SIGNOFF_RUN)/drc $(ECO2_DIR)/2_scratch_routed.def \
	  $(ECO2_DIR)/logs/2_prepare.log > $(ECO2_DIR)/reports/drc_windows.rpt
	@grep '^window\|^drc_windows' $(ECO2_DIR)/reports/drc_windows.rpt | cut -c1-160
