# ==========================================================================
# top.mk: top level from the lane's views through detailed placement
# ==========================================================================

TOP             := sie_top
TOP_DIR         := $(BUILD)/$(TOP)
TOP_RTL         ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SDC         := constraints/sie_top.sdc
KIT_LIST        := $(MACRO_LIST)
TOP_MACROS      := $(TOP_DIR)/macros.txt
LANE_VIEWS      := $(TOP_DIR)/lane
LANE_CORNERS    := SS TT FF
LANE_VIEW_FILES := $(LANE_VIEWS)/sie_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/sie_lane_$(corner).lib)
TOP_FLOW        := flow/common/stage.tcl flow/common/views.tcl flow/common/cells.tcl \
	flow/top/settings.tcl $(TOP_MACROS) $(LANE_VIEW_FILES) $(TOP_SDC)

# --------------------------------------------------------------------------
# Lane views: abstract LEF and Liberty of the placed lane, a corner a session
# --------------------------------------------------------------------------
# The views are written from the lane's constraints without the input
# drivers, which would otherwise count into every arc.

$(LANE_VIEWS)/sie_lane_views.sdc: $(LANE_SDC)
	mkdir -p $(dir $@) && grep -v '^set_driving_cell' $< > $@

$(TOP_DIR)/stamps/views_%: flow/top/abstract.tcl $(LANE_PLACED) $(LANE_VIEWS)/sie_lane_views.sdc $(KIT_LIST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(LANE_VIEWS)/sie_lane_%.lib: export CORNER = $*
$(LANE_VIEWS)/sie_lane_%.lib: export LANE_DB = $(LANE_PLACED)
$(LANE_VIEWS)/sie_lane_%.lib: export LANE_SDC = $(LANE_VIEWS)/sie_lane_views.sdc
$(LANE_VIEWS)/sie_lane_%.lib: $(TOP_DIR)/stamps/views_%
	$(call layout,flow/top/abstract.tcl,$(TOP_DIR)/logs/views_$*.log,$(TOP),$(TOP_DIR))

$(LANE_VIEWS)/sie_lane.lef: $(LANE_VIEWS)/sie_lane_SS.lib
.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(TOP_DIR)/stamps/views_$(corner))

# The run-time macro list with the lane as a hardened block
$(TOP_MACROS): $(KIT_LIST) $(LANE_VIEW_FILES)
	{ cat $(KIT_LIST); printf '%-20s %s %s\n' sie_lane $(LANE_VIEWS)/sie_lane.lef $(LANE_VIEWS)/sie_lane_SS.lib; } > $@

# --------------------------------------------------------------------------
# Synthesis, the lane a black box of its views
# --------------------------------------------------------------------------
$(TOP_DIR)/stamps/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/cells.tcl $(TOP_MACROS) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(TOP_DIR)/synth/$(TOP).v: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/stamps/synth
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth)
	@cat $(TOP_DIR)/synth/cells.rpt

# --------------------------------------------------------------------------
# Layout stages through detailed placement
# --------------------------------------------------------------------------
TOP_STAGES := 2_floorplan 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_placed

top_script_2_floorplan    := flow/top/floorplan.tcl
top_script_3_pins         := flow/top/pins.tcl
top_script_4_grid         := flow/top/grid.tcl
top_script_5_scan_swap    := flow/top/scan_swap.tcl
top_script_6_global_place := flow/top/global_place.tcl
top_script_7_scan_stitch  := flow/top/scan_stitch.tcl
top_script_8_placed       := flow/top/detail_place.tcl

top_input_2_floorplan    := $(TOP_DIR)/synth/$(TOP).v
top_input_3_pins         := $(TOP_DIR)/2_floorplan.odb
top_input_4_grid         := $(TOP_DIR)/3_pins.odb
top_input_5_scan_swap    := $(TOP_DIR)/4_grid.odb flow/common/scan.tcl
top_input_6_global_place := $(TOP_DIR)/5_scan_swap.odb
top_input_7_scan_stitch  := $(TOP_DIR)/6_global_place.odb flow/common/scan.tcl
top_input_8_placed       := $(TOP_DIR)/7_scan_stitch.odb

define top_stage
$(TOP_DIR)/stamps/$(1): $(top_script_$(1)) $(top_input_$(1)) $(TOP_FLOW) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(VT_LIST) $$(THREADS)

$(TOP_DIR)/$(1).odb: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1)
	$$(call layout,$(top_script_$(1)),$(TOP_DIR)/logs/$(1).log,$(TOP),$(TOP_DIR))
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# --------------------------------------------------------------------------
# Timing at SS with ideal clocks, checks and picture
# --------------------------------------------------------------------------
TOP_PLACED := $(TOP_DIR)/8_placed.odb

$(TOP_DIR)/reports/8_placed_%.summary: export MODE = $*
$(TOP_DIR)/reports/8_placed_%.summary: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/reports/8_placed_%.summary: $(TOP_PLACED) constraints/sie_top_%.sdc flow/top/report_timing.tcl
	$(call layout,flow/top/report_timing.tcl,$(TOP_DIR)/logs/report_timing_$*.log,$(TOP),$(TOP_DIR))

$(TOP_DIR)/stamps/check: flow/top/check_floorplan.tcl $(TOP_PLACED) $(TOP_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_DIR)/check_floorplan.rpt: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/check_floorplan.rpt: $(TOP_DIR)/stamps/check
	$(call layout,flow/top/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log,$(TOP),$(TOP_DIR))
	cp $(TOP_DIR)/logs/check_floorplan.log $@

doc/figures/sie_top_placed.png: $(TOP_PLACED) flow/top/picture.tcl $(TOP_MACROS)
	mkdir -p $(dir $@) $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) RESULTS=$(TOP_DIR) MACRO_LIST=$(TOP_MACROS) \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -threads $(THREADS) -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# Gate after global placement and stitching
$(TOP_DIR)/gate.log: export GATE_STAGE = 7_scan_stitch
$(TOP_DIR)/gate.log: export GATE_SDC = constraints/sie_top_func.sdc
$(TOP_DIR)/gate.log: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/gate.log: $(TOP_DIR)/7_scan_stitch.odb flow/common/gate.tcl constraints/sie_top_func.sdc
	$(call layout,flow/common/gate.tcl,$@.tmp,$(TOP),$(TOP_DIR))
	mv $@.tmp $@

.PHONY: top-gate
top-gate: $(TOP_DIR)/gate.log

.PHONY: top-views top-synth top-place top-timing top-check top-picture top top-clean
top-views:   $(TOP_MACROS)
top-synth:   $(TOP_DIR)/synth/$(TOP).v
top-place:   $(TOP_PLACED)
top-timing:  $(TOP_DIR)/reports/8_placed_func.summary $(TOP_DIR)/reports/8_placed_shift.summary
top-check:   $(TOP_DIR)/check_floorplan.rpt
top-picture: doc/figures/sie_top_placed.png
top: top-place top-timing top-check

top-clean:
	rm -rf $(TOP_DIR)
