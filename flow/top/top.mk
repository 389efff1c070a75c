# ==========================================================================
# top.mk: top level from the lane's views to GDS
# ==========================================================================

# Two levels share the module sie_top and its netlist: the L, sie_top, and
# the derivative in a rectangle, sie_top_rect, each with its own settings,
# results folder and sign-off configuration. TOP_LEVEL names the level that
# these rules build (make TOP_LEVEL=sie_top_rect ..., or make rect-TARGET).
TOP             := sie_top
TOP_LEVEL       ?= $(TOP)
TOP_DIR         := $(BUILD)/$(TOP_LEVEL)
TOP_LEVEL_FILE  := $(filter-out $(TOP),$(TOP_LEVEL))
export TOP_LEVEL
TOP_RTL         ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SDC         := constraints/sie_top.sdc
KIT_LIST        := $(MACRO_LIST)
TOP_MACROS      := $(TOP_DIR)/macros.txt
LANE_CORNERS    := SS TT FF

# The top is built on the routed lane's views and GDS. The abstracts of the
# placed lane let the top go ahead before the lane is routed:
# make LANE_VIEWS=build/sie_top/lane.
ROUTED_VIEWS    := $(BUILD)/sie_lane/views
PLACED_VIEWS    := $(TOP_DIR)/lane
LANE_VIEWS      ?= $(ROUTED_VIEWS)
LANE_GDS        ?= $(BUILD)/sie_lane/final.gds
LANE_VIEW_FILES := $(LANE_VIEWS)/sie_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/sie_lane_$(corner).lib)
TOP_FLOW        := flow/common/stage.tcl flow/common/views.tcl flow/common/cells.tcl flow/common/clock_gates.tcl \
	flow/top/settings.tcl $(TOP_MACROS) $(LANE_VIEW_FILES) $(TOP_SDC) constraints/periods.sdc \
	$(if $(TOP_LEVEL_FILE),flow/top/$(TOP_LEVEL_FILE).tcl)

# --------------------------------------------------------------------------
# Placed lane's abstracts: LEF and Liberty, a corner a session
# --------------------------------------------------------------------------
# The views are written from the lane's constraints as the routed lane's
# are (VIEWS_SDC_FILTER).

$(PLACED_VIEWS)/sie_lane_views.sdc: $(LANE_SDC) constraints/periods.sdc Makefile
	mkdir -p $(dir $@) && $(VIEWS_SDC_FILTER) $< > $@ && cp constraints/periods.sdc $(dir $@)

$(TOP_DIR)/stamps/views_%: flow/top/abstract.tcl $(LANE_PLACED) $(PLACED_VIEWS)/sie_lane_views.sdc $(KIT_LIST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(PLACED_VIEWS)/sie_lane_%.lib: export CORNER = $*
$(PLACED_VIEWS)/sie_lane_%.lib: export VIEW_DB = $(LANE_PLACED)
$(PLACED_VIEWS)/sie_lane_%.lib: export VIEW_SDC = $(PLACED_VIEWS)/sie_lane_views.sdc
$(PLACED_VIEWS)/sie_lane_%.lib: $(TOP_DIR)/stamps/views_%
	$(call layout,flow/top/abstract.tcl,$(TOP_DIR)/logs/views_$*.log,$(TOP),$(TOP_DIR))

$(PLACED_VIEWS)/sie_lane.lef: $(PLACED_VIEWS)/sie_lane_SS.lib
.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(TOP_DIR)/stamps/views_$(corner))

# The run-time macro list with the lane as a hardened block
$(TOP_DIR)/stamps/macros: $(KIT_LIST) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_MACROS): $(TOP_DIR)/stamps/macros
	{ cat $(KIT_LIST); printf '%-20s %s %s\n' sie_lane $(LANE_VIEWS)/sie_lane.lef $(LANE_VIEWS)/sie_lane_SS.lib; } > $@

# --------------------------------------------------------------------------
# Synthesis, the lane a black box of its views
# --------------------------------------------------------------------------
# The metal-ID ties stay, each bit's unused one too, as instantiated. The
# L's folder holds the one synthesized netlist; another level takes a copy.
TOP_DONT_TOUCH := u_config.u_metal_id.*
TOP_SYNTH_DIR  := $(BUILD)/$(TOP)/synth

ifeq ($(TOP_LEVEL),$(TOP))
$(TOP_DIR)/stamps/synth: $(TOP_RTL) $(TOP_SDC) constraints/periods.sdc tools/synth.tcl flow/common/cells.tcl $(TOP_MACROS) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST) $(TOP_DONT_TOUCH)

$(TOP_DIR)/synth/$(TOP).v: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/synth/$(TOP).v: private SYNTH_DONT_TOUCH = $(TOP_DONT_TOUCH)
$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/stamps/synth
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth)
	@cat $(TOP_DIR)/synth/cells.rpt
else
$(TOP_SYNTH_DIR)/$(TOP).v: FORCE
	$(MAKE) --no-print-directory TOP_LEVEL=$(TOP) $@

$(TOP_DIR)/stamps/synth: $(TOP_SYNTH_DIR)/$(TOP).v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/stamps/synth
	mkdir -p $(dir $@) && cp $(TOP_SYNTH_DIR)/$(TOP).v $(TOP_SYNTH_DIR)/cells.rpt $(dir $@)
endif

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------
# Each stage reads the previous stage's database and saves its own, with a
# DEF beside it. From the clock tree on, the stages time SS and FF at once.
TOP_CLOCKED := flow/top/corners.tcl $(LAYOUT_SETTINGS) tools/layout_hooks.tcl
TOP_STAGES := 2_floorplan 3_pins 4_grid 5_scan_swap 6_global_place 6_1_spares 7_scan_stitch 8_placed \
	9_clock_tree 10_repair 11_global_route 12_detail_route 13_antenna 14_fill 15_eco 16_leakage

top_script_2_floorplan     := flow/top/floorplan.tcl
top_script_3_pins          := flow/top/pins.tcl
top_script_4_grid          := flow/top/grid.tcl
top_script_5_scan_swap     := flow/top/scan_swap.tcl
top_script_6_global_place  := flow/top/global_place.tcl
top_script_6_1_spares      := flow/top/spares.tcl
top_script_7_scan_stitch   := flow/top/scan_stitch.tcl
top_script_8_placed        := flow/top/detail_place.tcl
top_script_9_clock_tree    := flow/top/clock_tree.tcl
top_script_10_repair       := flow/top/repair.tcl
top_script_11_global_route := flow/top/global_route.tcl
top_script_12_detail_route := flow/top/detail_route.tcl
top_script_13_antenna      := flow/top/antenna.tcl
top_script_14_fill         := flow/top/fill.tcl
top_script_15_eco          := flow/top/eco.tcl
top_script_16_leakage      := flow/top/leakage.tcl

top_input_2_floorplan     := $(TOP_DIR)/synth/$(TOP).v flow/top/macro_rules.tcl
top_input_3_pins          := $(TOP_DIR)/2_floorplan.odb
top_input_4_grid          := $(TOP_DIR)/3_pins.odb
top_input_5_scan_swap     := $(TOP_DIR)/4_grid.odb flow/common/scan.tcl
top_input_6_global_place  := $(TOP_DIR)/5_scan_swap.odb flow/top/metal_id.tcl
top_input_6_1_spares      := $(TOP_DIR)/6_global_place.odb flow/common/spares.tcl
top_input_7_scan_stitch   := $(TOP_DIR)/6_1_spares.odb flow/common/scan.tcl
top_input_8_placed        := $(TOP_DIR)/7_scan_stitch.odb
top_input_9_clock_tree    := $(TOP_DIR)/8_placed.odb $(TOP_CLOCKED)
top_input_10_repair       := $(TOP_DIR)/9_clock_tree.odb $(TOP_CLOCKED)
top_input_11_global_route := $(TOP_DIR)/10_repair.odb $(TOP_CLOCKED)
top_input_12_detail_route := $(TOP_DIR)/11_global_route.odb $(TOP_CLOCKED)
top_input_13_antenna      := $(TOP_DIR)/12_detail_route.odb $(TOP_CLOCKED)
top_input_14_fill         := $(TOP_DIR)/13_antenna.odb $(TOP_CLOCKED)
top_input_15_eco          := $(TOP_DIR)/14_fill.odb $(TOP_CLOCKED)
top_input_16_leakage      := $(TOP_DIR)/15_eco.odb $(TOP_CLOCKED) flow/common/leakage.tcl

define top_stage
$(TOP_DIR)/stamps/$(1): $(top_script_$(1)) $(top_input_$(1)) $(TOP_FLOW) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(VT_LIST) $$(THREADS)

$(TOP_DIR)/$(1).odb: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1)
	$$(call layout,$(top_script_$(1)),$(TOP_DIR)/logs/$(1).log,$(TOP),$(TOP_DIR))
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# --------------------------------------------------------------------------
# Drop analysis of the grid stage
# --------------------------------------------------------------------------
# The layout tool's static drop on the grid stage's database, fed at the
# bump points and drawing each part's power from the settings, ahead of
# placement. It saves no database. A rail over the top's share stops it,
# with the report in its log. The map covers the whole die.
GRID_DROP     := $(TOP_DIR)/reports/4_grid_drop.rpt
GRID_DROP_MAP := $(TOP_DIR)/reports/4_grid_drop.png
ifeq ($(TOP_LEVEL),$(TOP))
GRID_DROP_WINDOW := 0 0 438.456 240.34
else
GRID_DROP_WINDOW := 0 0 214.236 360.24
endif

$(TOP_DIR)/stamps/4_grid_drop: flow/top/grid_drop.tcl flow/top/bumps.tcl $(TOP_DIR)/4_grid.odb $(TOP_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST) $(THREADS)

$(GRID_DROP): private MACRO_LIST = $(TOP_MACROS)
$(GRID_DROP): $(TOP_DIR)/stamps/4_grid_drop
	$(call layout,flow/top/grid_drop.tcl,$(TOP_DIR)/logs/4_grid_drop.log,$(TOP),$(TOP_DIR))
	@cat $@

$(GRID_DROP_MAP): $(GRID_DROP) flow/top/picture_ir.py
	python3 flow/top/picture_ir.py $(TOP_DIR)/reports/4_grid_drop_VDD.csv $(TOP_DIR)/reports/4_grid_drop_VSS.csv \
	  $(TOP_DIR)/4_grid.def $(TOP_MACROS) $(GRID_DROP_WINDOW) $@

# --------------------------------------------------------------------------
# Final database, GDS and the bumps' power sources
# --------------------------------------------------------------------------
TOP_PLACED := $(TOP_DIR)/8_placed.odb
TOP_LAST   := $(TOP_DIR)/16_leakage.odb
TOP_FINAL  := $(TOP_DIR)/final.odb

$(TOP_DIR)/stamps/final: flow/top/final.tcl $(TOP_LAST) $(TOP_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_FINAL): private MACRO_LIST = $(TOP_MACROS)
$(TOP_FINAL): $(TOP_DIR)/stamps/final
	$(call layout,flow/top/final.tcl,$(TOP_DIR)/logs/final.log,$(TOP),$(TOP_DIR))

# The kit's memories have no layout, so their cells stay empty in the GDS
$(TOP_DIR)/final.gds: $(TOP_FINAL) flow/top/stream_gds.py $(LANE_GDS) $(TOP_MACROS)
	QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd def_file=$(TOP_DIR)/final.def -rd gds=$@ -rd macros=$(TOP_MACROS) \
	  -rd merged='$(LANE_GDS)' -rd allow_empty='fakeram* fakeregfile*' \
	  -rd vt_list='$(VT_LIST)' -r flow/top/stream_gds.py \
	  > $(TOP_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/stream_gds.log; exit 1; }

# IR sources of the sign-off configuration, from the bump array over the
# final grid's M9 straps
.PHONY: top-power-sources
top-power-sources: export SOURCES_CONFIG = signoff/$(TOP_LEVEL).toml
top-power-sources: private MACRO_LIST = $(TOP_MACROS)
top-power-sources: $(TOP_FINAL)
	$(call layout,flow/top/bump_sources.tcl,$(TOP_DIR)/logs/bump_sources.log,$(TOP),$(TOP_DIR))
	@grep '^bump_sources' $(TOP_DIR)/logs/bump_sources.log

# --------------------------------------------------------------------------
# Timing reports, checks and pictures
# --------------------------------------------------------------------------
$(TOP_DIR)/reports/8_placed_%.summary: export MODE = $*
$(TOP_DIR)/reports/8_placed_%.summary: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/reports/8_placed_%.summary: $(TOP_PLACED) constraints/sie_top_%.sdc flow/top/report_timing.tcl
	$(call layout,flow/top/report_timing.tcl,$(TOP_DIR)/logs/report_timing_$*.log,$(TOP),$(TOP_DIR))

# Routed timing with extracted wires, both modes at SS and FF
$(TOP_DIR)/reports/final_%.summary: export MODE = $*
$(TOP_DIR)/reports/final_%.summary: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/reports/final_%.summary: $(TOP_FINAL) constraints/sie_top_%.sdc flow/top/report_routed.tcl flow/top/corners.tcl \
	flow/common/scan_enable_timing.tcl
	$(call layout,flow/top/report_routed.tcl,$(TOP_DIR)/logs/report_routed_$*.log,$(TOP),$(TOP_DIR))
	@cat $@

# Global routes across the bank block's north and south edges, by layer,
# over the banks and in the gaps between their columns
$(TOP_DIR)/reports/11_crossings.rpt: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/reports/11_crossings.rpt: $(TOP_DIR)/11_global_route.odb flow/top/report_crossings.tcl
	$(call layout,flow/top/report_crossings.tcl,$(TOP_DIR)/logs/report_crossings.log,$(TOP),$(TOP_DIR))
	grep '^crossings' $(TOP_DIR)/logs/report_crossings.log > $@
	@cat $@

$(TOP_DIR)/stamps/check: flow/top/check_floorplan.tcl flow/top/macro_rules.tcl flow/top/check_metal_id.tcl flow/top/metal_id.tcl \
	rtl/top/sie_config.sv $(TOP_DIR)/synth/$(TOP).v flow/top/fetch_pins_release_1_1.txt flow/common/spares.tcl \
	flow/lane/settings.tcl $(TOP_PLACED) $(wildcard $(LANE_DIR)/9_placed.def) $(TOP_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_DIR)/check_floorplan.rpt: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/check_floorplan.rpt: export LANE_SPARE_DEF = $(LANE_DIR)/9_placed.def
$(TOP_DIR)/check_floorplan.rpt: $(TOP_DIR)/stamps/check
	$(call layout,flow/top/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log,$(TOP),$(TOP_DIR))
	cp $(TOP_DIR)/logs/check_floorplan.log $@

# The same check on the final layout, where routing layers count too
$(TOP_DIR)/check_final.rpt: export CHECK_INPUT = $(TOP_DIR)/final.odb
$(TOP_DIR)/check_final.rpt: export LANE_SPARE_DEF = $(LANE_DIR)/final.def
$(TOP_DIR)/check_final.rpt: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/check_final.rpt: $(TOP_FINAL) flow/top/check_floorplan.tcl flow/top/check_metal_id.tcl flow/top/metal_id.tcl \
	rtl/top/sie_config.sv flow/common/spares.tcl $(LANE_FINAL)
	$(call layout,flow/top/check_floorplan.tcl,$(TOP_DIR)/logs/check_final.log,$(TOP),$(TOP_DIR))
	cp $(TOP_DIR)/logs/check_final.log $@

doc/figures/$(TOP_LEVEL)_placed.png: $(TOP_PLACED) flow/top/picture.tcl $(TOP_MACROS)
	mkdir -p $(dir $@) $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) RESULTS=$(TOP_DIR) MACRO_LIST=$(TOP_MACROS) STAGE=8_placed \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -threads $(THREADS) -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

doc/figures/$(TOP_LEVEL)_routed.png: $(TOP_FINAL) flow/top/picture.tcl $(TOP_MACROS)
	mkdir -p $(dir $@) $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) RESULTS=$(TOP_DIR) MACRO_LIST=$(TOP_MACROS) STAGE=final \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -threads $(THREADS) -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture_routed.log; exit 1; }

# Gate after global placement and stitching
$(TOP_DIR)/gate.log: export GATE_STAGE = 7_scan_stitch
$(TOP_DIR)/gate.log: export GATE_SDC = constraints/sie_top_func.sdc
$(TOP_DIR)/gate.log: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/gate.log: $(TOP_DIR)/7_scan_stitch.odb flow/common/gate.tcl flow/common/spares.tcl \
	constraints/sie_top_func.sdc constraints/periods.sdc
	$(call layout,flow/common/gate.tcl,$@.tmp,$(TOP),$(TOP_DIR))
	mv $@.tmp $@

.PHONY: top-gate
top-gate: $(TOP_DIR)/gate.log

# Spare clusters of the final database, as the spare stage left them
$(TOP_DIR)/spares_final.rpt: export SPARE_LEVEL = top
$(TOP_DIR)/spares_final.rpt: export CHECK_INPUT = $(TOP_FINAL)
$(TOP_DIR)/spares_final.rpt: private MACRO_LIST = $(TOP_MACROS)
$(TOP_DIR)/spares_final.rpt: $(TOP_FINAL) flow/common/check_spares.tcl flow/common/spares.tcl
	$(call layout,flow/common/check_spares.tcl,$(TOP_DIR)/logs/spares_final.log,$(TOP),$(TOP_DIR))
	cp $(TOP_DIR)/logs/spares_final.log $@
	@grep -E '^spare_[a-z]+ ' $@

# --------------------------------------------------------------------------
# Planted faults: a fetch pin one track off, the rectangle's floorplan
# --------------------------------------------------------------------------
# The floorplan check runs on a placed top's DEF, where notch_size and
# fetch_offsets must pass, and on a copy with one fetch pin moved, where
# fetch_offsets must fail and name that pin. Other items are not judged,
# so an earlier stage's DEF will do: make top-floorplan-fault
# TOP_FAULT_INPUT=DEF.
TOP_FAULT_INPUT   ?= $(TOP_DIR)/8_placed.def
TOP_FAULT_EDIT    := tests/faults/fetch_pin_moved.sed
TOP_FAULT_DIR     := $(TOP_DIR)/fault
TOP_FAULT_PLANTED := $(TOP_FAULT_DIR)/fetch_pin_moved.def

ifeq ($(TOP_LEVEL),$(TOP))
.PHONY: top-floorplan-fault
top-floorplan-fault: private override MACRO_LIST = $(TOP_MACROS)
top-floorplan-fault:
	@for file in $(TOP_FAULT_INPUT) $(TOP_FAULT_EDIT) $(TOP_MACROS); do \
	  test -r $$file || { echo "FAIL  planted fault: missing input $$file"; exit 1; }; done
	@mkdir -p $(TOP_FAULT_DIR)
	@sed -f $(TOP_FAULT_EDIT) $(TOP_FAULT_INPUT) > $(TOP_FAULT_PLANTED)
	@line=$$(diff $(TOP_FAULT_INPUT) $(TOP_FAULT_PLANTED) | sed -n '1s/^\([0-9]*\)c.*/\1/p'); \
	pin=$$(awk -v line="$$line" 'NR <= line && /^ *- / { name = $$2 } NR == line { print name; exit }' $(TOP_FAULT_PLANTED)); \
	if [ -z "$$pin" ]; then echo "FAIL  planted fault: no fetch pin moved in $(TOP_FAULT_PLANTED)"; exit 1; fi; \
	echo "planted: $$pin one track east in $(TOP_FAULT_PLANTED)"; \
	( export CHECK_INPUT=$(TOP_FAULT_INPUT); \
	  $(call layout,flow/top/check_floorplan.tcl,$(TOP_FAULT_DIR)/reference.log,$(TOP),$(TOP_DIR)) ) > /dev/null; \
	grep -E '^(notch_size|fetch_offsets) ' $(TOP_FAULT_DIR)/reference.log | cut -c1-160 | sed 's/^/      /'; \
	if ! grep -qE '^notch_size +PASS ' $(TOP_FAULT_DIR)/reference.log || \
	   ! grep -qE '^fetch_offsets +PASS ' $(TOP_FAULT_DIR)/reference.log; then \
	  echo "FAIL  planted fault: $(TOP_FAULT_INPUT) fails without the fault, see $(TOP_FAULT_DIR)/reference.log"; exit 1; fi; \
	( export CHECK_INPUT=$(TOP_FAULT_PLANTED); \
	  $(call layout,flow/top/check_floorplan.tcl,$(TOP_FAULT_DIR)/planted.log,$(TOP),$(TOP_DIR)) ) > /dev/null; status=$$?; \
	grep -E '^fetch_offsets ' $(TOP_FAULT_DIR)/planted.log | cut -c1-240 | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -E '^fetch_offsets +FAIL ' $(TOP_FAULT_DIR)/planted.log | grep -qF "$$pin "; then \
	  echo "PASS  planted fault: the moved pin $$pin is caught"; \
	else echo "FAIL  planted fault: the moved pin $$pin is not caught, see $(TOP_FAULT_DIR)/planted.log"; exit 1; fi
else
# The rectangle has no notch. Its check runs on the placed DEF, where each
# fault's item must pass, and on one copy for each fault, where that item
# must fail on a line holding the fault's text: the die one row taller,
# lane 1 one lane step east (a 12.438 um channel), the north lanes three
# rows lower, FIFO memory 0 mirrored, a result pin on the east edge and a
# fetch pin above the lowest bank. Each entry is edit:item:text.
RECT_FAULTS := rect_outline_grown:outline:360.510 rect_lane_step_east:channel:12.438 \
	rect_north_lanes_low:corridors:19.130 rect_fifo_mirrored:fifo:MY \
	rect_result_pin_east:pin_side:result_tdata[5] rect_fetch_pin_high:pin_side:fetch_tdata[0]

.PHONY: top-floorplan-fault
top-floorplan-fault: private override MACRO_LIST = $(TOP_MACROS)
top-floorplan-fault:
	@for file in $(TOP_FAULT_INPUT) $(TOP_MACROS) $(foreach fault,$(RECT_FAULTS),tests/faults/$(firstword $(subst :, ,$(fault))).sed); do \
	  test -r $$file || { echo "FAIL  planted fault: missing input $$file"; exit 1; }; done
	@rm -rf $(TOP_FAULT_DIR) && mkdir -p $(TOP_FAULT_DIR)
	@( export CHECK_INPUT=$(TOP_FAULT_INPUT); \
	  $(call layout,flow/top/check_floorplan.tcl,$(TOP_FAULT_DIR)/reference.log,$(TOP),$(TOP_DIR)) ) > /dev/null; \
	grep -E '^(outline|channel|corridors|fifo|pin_side) ' $(TOP_FAULT_DIR)/reference.log | cut -c1-160 | sed 's/^/      /'; \
	for fault in $(RECT_FAULTS); do \
	  item=$${fault#*:}; item=$${item%%:*}; \
	  if grep -qE "^$$item +FAIL " $(TOP_FAULT_DIR)/reference.log || ! grep -qE "^$$item +PASS " $(TOP_FAULT_DIR)/reference.log; then \
	    echo "FAIL  planted fault: $$item fails without a fault, see $(TOP_FAULT_DIR)/reference.log"; exit 1; fi; \
	done
	@for fault in $(RECT_FAULTS); do \
	  edit=$${fault%%:*}; item=$${fault#*:}; item=$${item%%:*}; text=$${fault##*:}; \
	  sed -f tests/faults/$$edit.sed $(TOP_FAULT_INPUT) > $(TOP_FAULT_DIR)/$$edit.def; \
	  if cmp -s $(TOP_FAULT_INPUT) $(TOP_FAULT_DIR)/$$edit.def; then \
	    echo "FAIL  planted fault: tests/faults/$$edit.sed changes nothing in $(TOP_FAULT_INPUT)"; exit 1; fi; \
	  ( export CHECK_INPUT=$(TOP_FAULT_DIR)/$$edit.def; \
	    $(call layout,flow/top/check_floorplan.tcl,$(TOP_FAULT_DIR)/$$edit.log,$(TOP),$(TOP_DIR)) ) > /dev/null; status=$$?; \
	  grep -E "^$$item +FAIL " $(TOP_FAULT_DIR)/$$edit.log | grep -F "$$text" | cut -c1-200 | sed 's/^/      /'; \
	  if [ $$status -ne 0 ] && grep -E "^$$item +FAIL " $(TOP_FAULT_DIR)/$$edit.log | grep -qF "$$text"; then \
	    echo "PASS  planted fault: $$item fails on $$edit"; \
	  else echo "FAIL  planted fault: $$item does not fail on $$edit, see $(TOP_FAULT_DIR)/$$edit.log"; exit 1; fi; \
	done
endif

# --------------------------------------------------------------------------
# Planted faults: metal-ID ties
# --------------------------------------------------------------------------
# The floorplan check runs on a copy of the synthesized netlist without bit
# 3's low tie, where metal_id_synth must fail, and on a copy of the placed
# database with bit 0 read from its other tie and one tie moved off the
# row, where metal_id_cells, metal_id_row and metal_id_value must fail.
METAL_ID_FAULT_DIR := $(TOP_DIR)/fault_metal_id

.PHONY: top-metal-id-fault
top-metal-id-fault: private override MACRO_LIST = $(TOP_MACROS)
top-metal-id-fault:
	@for file in $(TOP_DIR)/synth/$(TOP).v $(TOP_PLACED) tests/faults/metal_id_row.tcl; do \
	  test -r $$file || { echo "FAIL  planted fault: missing input $$file"; exit 1; }; done
	@rm -rf $(METAL_ID_FAULT_DIR) && mkdir -p $(METAL_ID_FAULT_DIR)
	@sed '/TIELOx1_ASAP7_75t_R \\u_config\.u_metal_id\.g_bit\[3\]\.u_tie_low /,/);/d' \
	  $(TOP_DIR)/synth/$(TOP).v > $(METAL_ID_FAULT_DIR)/synth.v
	@if cmp -s $(TOP_DIR)/synth/$(TOP).v $(METAL_ID_FAULT_DIR)/synth.v; then \
	  echo "FAIL  planted fault: no tie removed from $(METAL_ID_FAULT_DIR)/synth.v"; exit 1; fi
	@( export FAULT_DB=$(METAL_ID_FAULT_DIR)/placed.odb; \
	  $(call layout,tests/faults/metal_id_row.tcl,$(METAL_ID_FAULT_DIR)/plant.log,$(TOP),$(TOP_DIR)) ) > /dev/null
	@grep '^planted' $(METAL_ID_FAULT_DIR)/plant.log
	@( export CHECK_SYNTH=$(METAL_ID_FAULT_DIR)/synth.v CHECK_INPUT=$(METAL_ID_FAULT_DIR)/placed.odb; \
	  $(call layout,flow/top/check_floorplan.tcl,$(METAL_ID_FAULT_DIR)/planted.log,$(TOP),$(TOP_DIR)) ) > /dev/null; \
	status=$$?; grep -E '^metal_id' $(METAL_ID_FAULT_DIR)/planted.log | cut -c1-200 | sed 's/^/      /'; \
	caught=$$(grep -cE '^metal_id_(synth|cells|row|value) +FAIL ' $(METAL_ID_FAULT_DIR)/planted.log); \
	if [ $$status -ne 0 ] && [ $$caught -eq 4 ]; then \
	  echo "PASS  planted fault: all 4 metal-ID items fail on the planted netlist and layout"; \
	else echo "FAIL  planted fault: $$caught of 4 metal-ID items fail, see $(METAL_ID_FAULT_DIR)/planted.log"; exit 1; fi

# --------------------------------------------------------------------------
# Drop map of the northwest from the sign-off run
# --------------------------------------------------------------------------
# The hub quadrant, west of the notch and above its height, with the cache
# banks and the FIFO memories, after make signoff; of the rectangle, the
# whole die.
ifeq ($(TOP_LEVEL),$(TOP))
IR_MAP        := doc/figures/sie_top_ir_northwest.png
IR_MAP_WINDOW := 0 119.9 214.236 240.34
else
IR_MAP        := doc/figures/$(TOP_LEVEL)_ir.png
IR_MAP_WINDOW := 0 0 214.236 360.24
endif
IR_MAP_INPUTS := $(BUILD)/signoff/$(TOP_LEVEL)_full/ir/VDD.voltage.csv $(BUILD)/signoff/$(TOP_LEVEL)_full/ir/VSS.voltage.csv

.PHONY: top-ir-map
top-ir-map:
	@for file in $(IR_MAP_INPUTS) $(TOP_DIR)/final.def $(TOP_MACROS); do \
	  test -r $$file || { echo "top-ir-map: missing $$file (run make signoff first)"; exit 1; }; done
	python3 flow/top/picture_ir.py $(IR_MAP_INPUTS) $(TOP_DIR)/final.def $(TOP_MACROS) $(IR_MAP_WINDOW) $(IR_MAP)

# --------------------------------------------------------------------------
# Planted faults: cache banks and macro overlaps
# --------------------------------------------------------------------------
# The floorplan runs twice on planted settings, with a halo between each
# column's two banks (the columns then land on the FIFO memories) and with
# the west columns unmirrored, and must stop on each. The floorplan check
# reads a copy of the placed top with one bank moved onto a FIFO memory and
# another mirrored in place, where banks and macros must fail.
MACRO_FAULT_DIR := $(TOP_DIR)/fault_macros
MACRO_FAULTS    := bank_halo_between bank_misoriented

.PHONY: top-macro-faults
top-macro-faults: private override MACRO_LIST = $(TOP_MACROS)
top-macro-faults:
	@for file in $(TOP_DIR)/synth/$(TOP).v $(TOP_PLACED) tests/faults/bank_layout.tcl \
	    $(foreach fault,$(MACRO_FAULTS),tests/faults/$(fault).tcl); do \
	  test -r $$file || { echo "FAIL  planted fault: missing input $$file"; exit 1; }; done
	@rm -rf $(MACRO_FAULT_DIR) && mkdir -p $(MACRO_FAULT_DIR)
	@for fault in $(MACRO_FAULTS); do \
	  mkdir -p $(MACRO_FAULT_DIR)/$$fault/synth && cp $(TOP_DIR)/synth/$(TOP).v $(MACRO_FAULT_DIR)/$$fault/synth/; \
	  ( export FLOORPLAN_FAULT=tests/faults/$$fault.tcl; \
	    $(call layout,flow/top/floorplan.tcl,$(MACRO_FAULT_DIR)/$$fault/floorplan.log,$(TOP),$(MACRO_FAULT_DIR)/$$fault) ) > /dev/null; \
	  status=$$?; grep -m 2 '^floorplan: .*\(overlap\|halo\|column wants\|must abut\)' $(MACRO_FAULT_DIR)/$$fault/floorplan.log \
	    | cut -c1-200 | sed 's/^/      /'; \
	  if [ $$status -ne 0 ] && grep -q 'floorplan.tcl: [0-9]* macro faults' $(MACRO_FAULT_DIR)/$$fault/floorplan.log; then \
	    echo "PASS  planted fault: the floorplan stops on $$fault"; \
	  else echo "FAIL  planted fault: the floorplan does not stop on $$fault, see $(MACRO_FAULT_DIR)/$$fault/floorplan.log"; exit 1; fi; \
	done
	@( export FAULT_DB=$(MACRO_FAULT_DIR)/placed.odb; \
	  $(call layout,tests/faults/bank_layout.tcl,$(MACRO_FAULT_DIR)/plant.log,$(TOP),$(TOP_DIR)) ) > /dev/null
	@grep '^planted' $(MACRO_FAULT_DIR)/plant.log
	@( export CHECK_INPUT=$(MACRO_FAULT_DIR)/placed.odb LANE_SPARE_DEF=$(LANE_DIR)/9_placed.def; \
	  $(call layout,flow/top/check_floorplan.tcl,$(MACRO_FAULT_DIR)/planted.log,$(TOP),$(TOP_DIR)) ) > /dev/null; \
	status=$$?; grep -E '^(banks|macros) ' $(MACRO_FAULT_DIR)/planted.log | cut -c1-240 | sed 's/^/      /'; \
	caught=$$(grep -cE '^(banks|macros) +FAIL ' $(MACRO_FAULT_DIR)/planted.log); \
	if [ $$status -ne 0 ] && [ $$caught -eq 2 ]; then \
	  echo "PASS  planted fault: banks and macros fail on the moved and mirrored banks"; \
	else echo "FAIL  planted fault: $$caught of 2 items fail, see $(MACRO_FAULT_DIR)/planted.log"; exit 1; fi

# --------------------------------------------------------------------------
# Sign-off of the top, after the lane's own whole run
# --------------------------------------------------------------------------
# One whole sign-off at a time on the machine, so the run takes the lock.
SIGNOFF_LOCK ?= $(BUILD)/signoff.lock

.PHONY: top-signoff
top-signoff: top-final top-power-sources
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP_LEVEL)_full

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
.PHONY: top-views top-synth top-grid-drop top-place top-route top-final top-timing top-routed-timing
.PHONY: top-check top-spares-final top-picture top top-clean
top-views:         $(TOP_MACROS)
top-synth:         $(TOP_DIR)/synth/$(TOP).v
top-grid-drop:     $(GRID_DROP) $(GRID_DROP_MAP)
top-place:         top-grid-drop $(TOP_PLACED)
top-route:         $(TOP_DIR)/12_detail_route.odb
top-final:         $(TOP_FINAL) $(TOP_DIR)/final.gds
top-timing:        $(TOP_DIR)/reports/8_placed_func.summary $(TOP_DIR)/reports/8_placed_shift.summary
top-routed-timing: $(TOP_DIR)/reports/final_func.summary $(TOP_DIR)/reports/final_shift.summary
top-check:         $(TOP_DIR)/check_floorplan.rpt
top-picture:       doc/figures/$(TOP_LEVEL)_placed.png doc/figures/$(TOP_LEVEL)_routed.png
top-spares-final:  $(TOP_DIR)/spares_final.rpt
top: top-grid-drop top-final top-timing top-routed-timing top-check $(TOP_DIR)/check_final.rpt top-spares-final \
	$(TOP_DIR)/reports/11_crossings.rpt

top-clean:
	rm -rf $(TOP_DIR)
