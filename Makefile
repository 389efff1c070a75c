# ==========================================================================
# Makefile: Tuamotu-SIE build, kit list, lane flow and checks
# ==========================================================================

# The installed ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD := build
KIT   := $(BUILD)/kit

.DEFAULT_GOAL := all

# The core period, in ps and in ns, from the one file that sets it
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period  *\([0-9][0-9]*\).*/\1/p' constraints/periods.sdc)
CORE_PERIOD_NS := $(shell awk 'BEGIN {printf "%g", $(CORE_PERIOD_PS) / 1000}')

# A stage runs again only when the content of its inputs changes: each stage
# depends on a stamp that holds their hash and is rewritten only on a change.
STAMP = tclsh flow/common/stamp.tcl

FORCE:
.PHONY: FORCE

# --------------------------------------------------------------------------
# Kit: the run-time macro list
# --------------------------------------------------------------------------
$(MACRO_LIST): flow/kit/withdraw_macros.tcl FORCE
	tclsh flow/kit/withdraw_macros.tcl $@

.PHONY: kit test-withdrawn
kit: $(MACRO_LIST)

test-withdrawn: $(MACRO_LIST)
	SYNTH_SCRIPT='$(SYNTH_SCRIPT)' MACRO_LIST=$(MACRO_LIST) THREADS=$(THREADS) \
	  tclsh tests/withdrawn_shape/run.tcl $(BUILD)/withdrawn_shape

# --------------------------------------------------------------------------
# Lane: synthesis
# --------------------------------------------------------------------------
LANE      := sie_lane
LANE_DIR  := $(BUILD)/$(LANE)
LANE_RTL  ?= $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
LANE_SDC  := constraints/sie_lane.sdc
LANE_FLOW := flow/common/stage.tcl flow/common/views.tcl flow/common/cells.tcl flow/common/clock_gates.tcl \
	flow/lane/settings.tcl \
	$(MACRO_LIST) $(LANE_SDC) constraints/periods.sdc

$(LANE_DIR)/stamps/synth: $(LANE_RTL) $(LANE_SDC) constraints/periods.sdc tools/synth.tcl flow/common/cells.tcl $(MACRO_LIST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(LANE_DIR)/synth/$(LANE).v: $(LANE_DIR)/stamps/synth
	$(call synthesize,$(LANE),$(LANE_RTL),$(LANE_SDC),$(LANE_DIR)/synth)
	@cat $(LANE_DIR)/synth/cells.rpt

# --------------------------------------------------------------------------
# Lane: layout stages through detailed placement
# --------------------------------------------------------------------------
# Each stage reads the previous stage's database and saves its own, with a
# DEF beside it, under build/sie_lane.
LANE_STAGES := 2_floorplan 3_macros 4_pins 5_power 6_scan_swap \
	7_global_place 7_1_spares 8_scan_stitch 9_placed

lane_script_2_floorplan    := flow/lane/floorplan.tcl
lane_script_3_macros       := flow/lane/macros.tcl
lane_script_4_pins         := flow/lane/pins.tcl
lane_script_5_power        := flow/lane/power.tcl
lane_script_6_scan_swap    := flow/lane/scan_swap.tcl
lane_script_7_global_place := flow/lane/global_place.tcl
lane_script_7_1_spares     := flow/lane/spares.tcl
lane_script_8_scan_stitch  := flow/lane/scan_stitch.tcl
lane_script_9_placed       := flow/lane/detail_place.tcl

lane_input_2_floorplan    := $(LANE_DIR)/synth/$(LANE).v
lane_input_3_macros       := $(LANE_DIR)/2_floorplan.odb
lane_input_4_pins         := $(LANE_DIR)/3_macros.odb
lane_input_5_power        := $(LANE_DIR)/4_pins.odb
lane_input_6_scan_swap    := $(LANE_DIR)/5_power.odb flow/common/scan.tcl
lane_input_7_global_place := $(LANE_DIR)/6_scan_swap.odb
lane_input_7_1_spares     := $(LANE_DIR)/7_global_place.odb flow/common/spares.tcl
lane_input_8_scan_stitch  := $(LANE_DIR)/7_1_spares.odb flow/common/scan.tcl
lane_input_9_placed       := $(LANE_DIR)/8_scan_stitch.odb

# A trial of the lane's outline sets LANE_SITES, a seed trial
# LANE_PLACE_SEED; both are empty in the build.
LANE_SITES      ?=
LANE_PLACE_SEED ?=
export LANE_SITES LANE_PLACE_SEED
LANE_TRIAL_WORDS = $(if $(LANE_SITES),sites=$(LANE_SITES)) $(if $(LANE_PLACE_SEED),seed=$(LANE_PLACE_SEED))

define lane_stage
$(LANE_DIR)/stamps/$(1): $(lane_script_$(1)) $(lane_input_$(1)) $(LANE_FLOW) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(VT_LIST) $$(THREADS) $$(LANE_TRIAL_WORDS)

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/stamps/$(1)
	$$(call layout,$(lane_script_$(1)),$(LANE_DIR)/logs/$(1).log,$(LANE),$(LANE_DIR))
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call lane_stage,$(stage))))

# --------------------------------------------------------------------------
# Lane: clock tree, routing, fill and the final database
# --------------------------------------------------------------------------
# The stages after placement time setup at SS and hold at FF together.
LANE_ROUTE_STAGES := 10_clock_tree 11_global_route 12_detail_route 12_1_eco 13_antenna 14_fill 15_leakage final
LANE_ROUTE_FLOW   := flow/common/corners.tcl flow/lane/route_settings.tcl tools/layout_hooks.tcl

lane_script_10_clock_tree   := flow/lane/clock_tree.tcl
lane_script_11_global_route := flow/lane/global_route.tcl
lane_script_12_detail_route := flow/lane/detail_route.tcl
lane_script_12_1_eco        := flow/lane/eco.tcl
lane_script_13_antenna      := flow/lane/antenna.tcl
lane_script_14_fill         := flow/lane/fill.tcl
lane_script_15_leakage      := flow/lane/leakage.tcl
lane_script_final           := flow/lane/final.tcl

lane_input_10_clock_tree   := $(LANE_DIR)/9_placed.odb $(LANE_ROUTE_FLOW)
lane_input_11_global_route := $(LANE_DIR)/10_clock_tree.odb $(LANE_ROUTE_FLOW)
lane_input_12_detail_route := $(LANE_DIR)/11_global_route.odb $(LANE_ROUTE_FLOW)
lane_input_12_1_eco        := $(LANE_DIR)/12_detail_route.odb $(LANE_ROUTE_FLOW)
lane_input_13_antenna      := $(LANE_DIR)/12_1_eco.odb
lane_input_14_fill         := $(LANE_DIR)/13_antenna.odb $(LANE_ROUTE_FLOW)
lane_input_15_leakage      := $(LANE_DIR)/14_fill.odb $(LANE_ROUTE_FLOW) flow/common/leakage.tcl
lane_input_final           := $(LANE_DIR)/15_leakage.odb $(LANE_ROUTE_FLOW)

$(foreach stage,$(LANE_ROUTE_STAGES),$(eval $(call lane_stage,$(stage))))

LANE_FINAL := $(LANE_DIR)/final.odb

# Timing of the final database at SS and FF with extracted parasitics
$(LANE_DIR)/stamps/final_timing_%: flow/lane/report_final.tcl constraints/sie_lane_%.sdc $(LANE_FINAL) \
	flow/common/spares.tcl flow/common/scan_enable_timing.tcl $(LANE_ROUTE_FLOW) $(LANE_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

.SECONDARY: $(LANE_DIR)/stamps/final_timing_func $(LANE_DIR)/stamps/final_timing_shift

$(LANE_DIR)/reports/final_%.summary: export MODE = $*
$(LANE_DIR)/reports/final_%.summary: $(LANE_DIR)/stamps/final_timing_%
	$(call layout,flow/lane/report_final.tcl,$(LANE_DIR)/logs/report_final_$*.log,$(LANE),$(LANE_DIR))
	@cat $@

# --------------------------------------------------------------------------
# Lane: GDS
# --------------------------------------------------------------------------
# The cells keep their own layouts as instances. The staging memories have
# no layout in the kit, so their cells stay empty.
ASAP7      := $(FLOW_HOME)/platforms/asap7
VT_TAGS    := $(patsubst %VT,%,$(VT_LIST))
LANE_GDS   := $(LANE_DIR)/final.gds
CELL_LEFS  := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS   := $(foreach tag,$(VT_TAGS),$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_EMPTY  := fakeram.*

$(LANE_DIR)/stamps/gds: flow/common/stream_gds.py $(LANE_FINAL) $(MACRO_LIST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_DIR)/final.def -- $(VT_LIST) $(GDS_EMPTY)

$(LANE_GDS): $(LANE_DIR)/stamps/gds
	klayout -zz -r flow/common/stream_gds.py -rd design_def=$(LANE_DIR)/final.def -rd out=$@ \
	  -rd top=$(LANE) -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd allow_empty='$(GDS_EMPTY)' \
	  -rd lefs="$(CELL_LEFS) $$(awk 'NF == 3 {print $$2}' $(MACRO_LIST))" -rd gds="$(CELL_GDS)" \
	  > $(LANE_DIR)/logs/gds.log 2>&1 || { tail -20 $(LANE_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(LANE_DIR)/logs/gds.log

# --------------------------------------------------------------------------
# Lane: views for the top, a corner a session
# --------------------------------------------------------------------------
# Written from the final database and from the lane's constraints without
# the input drivers, which would otherwise count into every arc, and
# without the layout's setup cuts on the scan ports, so that the views
# carry those ports' setup arcs for the shift mode at the level above.
VIEWS_SDC_FILTER  := sed -e '/^set_driving_cell/d' -e '/^set_false_path -setup .*scan_/d'
LANE_VIEWS_DIR    := $(LANE_DIR)/views
LANE_VIEW_CORNERS := SS TT FF
LANE_VIEWS_SDC    := $(LANE_VIEWS_DIR)/sie_lane_views.sdc
LANE_FINAL_VIEWS  := $(LANE_VIEWS_DIR)/sie_lane.lef \
	$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS_DIR)/sie_lane_$(corner).lib)

$(LANE_VIEWS_SDC): $(LANE_SDC) constraints/periods.sdc Makefile
	mkdir -p $(dir $@) && $(VIEWS_SDC_FILTER) $< > $@ && cp constraints/periods.sdc $(dir $@)

$(LANE_DIR)/stamps/views_%: flow/lane/abstract.tcl $(LANE_FINAL) $(LANE_VIEWS_SDC) $(LANE_ROUTE_FLOW) $(LANE_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST)

$(LANE_VIEWS_DIR)/sie_lane_%.lib: export CORNER = $*
$(LANE_VIEWS_DIR)/sie_lane_%.lib: export VIEWS_SDC = $(LANE_VIEWS_SDC)
$(LANE_VIEWS_DIR)/sie_lane_%.lib: $(LANE_DIR)/stamps/views_%
	$(call layout,flow/lane/abstract.tcl,$(LANE_DIR)/logs/views_$*.log,$(LANE),$(LANE_DIR))

$(LANE_VIEWS_DIR)/sie_lane.lef: $(LANE_VIEWS_DIR)/sie_lane_SS.lib
.SECONDARY: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_DIR)/stamps/views_$(corner))

# --------------------------------------------------------------------------
# Lane: picture of the routed layout and the whole sign-off run
# --------------------------------------------------------------------------
$(LANE_DIR)/stamps/picture_routed: flow/lane/picture_routed.tcl $(LANE_FINAL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_DIR)/final.def

doc/figures/sie_lane_routed.png: $(LANE_DIR)/stamps/picture_routed
	mkdir -p $(dir $@) && QT_QPA_PLATFORM=offscreen DESIGN=$(LANE) RESULTS=$(LANE_DIR) MACRO_LIST=$(MACRO_LIST) \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -threads $(THREADS) -no_splash -exit flow/lane/picture_routed.tcl \
	  > $(LANE_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(LANE_DIR)/logs/picture_routed.log; exit 1; }

# Routing demand and overflowed edges of the globally routed lane
$(LANE_DIR)/stamps/picture_congestion: flow/lane/picture_congestion.tcl $(LANE_DIR)/11_global_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_DIR)/11_global_route.def

doc/figures/sie_lane_congestion.png: $(LANE_DIR)/stamps/picture_congestion
	mkdir -p $(dir $@) && QT_QPA_PLATFORM=offscreen DESIGN=$(LANE) RESULTS=$(LANE_DIR) MACRO_LIST=$(MACRO_LIST) \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ CONGESTION_DEF=$(LANE_DIR)/11_global_route.def \
	  CONGESTION_REPORT=$(LANE_DIR)/reports/11_congestion_repaired.rpt \
	  openroad -gui -threads $(THREADS) -no_splash -exit flow/lane/picture_congestion.tcl \
	  > $(LANE_DIR)/logs/picture_congestion.log 2>&1 || { tail -20 $(LANE_DIR)/logs/picture_congestion.log; exit 1; }

# One whole sign-off run at a time on the machine
SIGNOFF_LOCK := $(BUILD)/signoff.lock

.PHONY: lane-route lane-final-timing lane-spares-final lane-gds lane-views lane-routed-picture lane-congestion-picture lane-signoff
lane-route:          $(LANE_FINAL)
lane-final-timing:   $(LANE_DIR)/reports/final_func.summary $(LANE_DIR)/reports/final_shift.summary
lane-spares-final:   $(LANE_DIR)/spares_final.rpt
lane-gds:            $(LANE_GDS)
lane-views:          $(LANE_FINAL_VIEWS)
lane-routed-picture: doc/figures/sie_lane_routed.png
lane-congestion-picture: doc/figures/sie_lane_congestion.png

lane-signoff: lane-gds lane-views
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sie_lane.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(CI_OUT)/sie_lane_full

# --------------------------------------------------------------------------
# Lane: outline and seed trials
# --------------------------------------------------------------------------
# Each trial places the lane with its repair and routes it globally, in a
# build folder of its own: a width in sites (LANE_TRIAL_WIDTHS) or another
# placement seed at the built width (LANE_TRIAL_SEEDS; the build's seed is
# the placer's default, 1). The global route stops on overflow, so a
# trial's status is not its verdict: the table reads each trial's placement
# and route, and fails a trial that did not reach the global route.
LANE_TRIAL_WIDTHS ?= 1840 1843 1846 1848 1850 1851 1852 1854 1856 1858 1860 1865 1870
LANE_TRIAL_SEEDS  ?= 2 3 4 5 6
TRIALS_DIR        := $(BUILD)/trials

lane_trial = rm -rf $(addprefix $(TRIALS_DIR)/$(1)/$(LANE)/,9_placed.odb 11_global_route.odb logs/11_global_route.log reports); \
	$(MAKE) --no-print-directory BUILD=$(TRIALS_DIR)/$(1) MACRO_LIST=$(MACRO_LIST) $(2) \
	$(TRIALS_DIR)/$(1)/$(LANE)/11_global_route.odb > $(TRIALS_DIR)/$(1).log 2>&1; \
	echo "trial $(1): build status $$?"

.PHONY: lane-outline-trials lane-seed-trials
lane-outline-trials: TRIALS = $(foreach sites,$(LANE_TRIAL_WIDTHS),$(TRIALS_DIR)/sites_$(sites))
lane-outline-trials: TRIALS_TABLE = outline.txt
lane-seed-trials:    TRIALS = $(foreach seed,$(LANE_TRIAL_SEEDS),$(TRIALS_DIR)/seed_$(seed))
lane-seed-trials:    TRIALS_TABLE = seeds.txt
lane-outline-trials: $(MACRO_LIST)
	@mkdir -p $(TRIALS_DIR)
	@$(foreach sites,$(LANE_TRIAL_WIDTHS),$(call lane_trial,sites_$(sites),LANE_SITES=$(sites));)
	@$(foreach trial,$(TRIALS),export TRIAL=$(trial); $(call layout,flow/lane/outline_trials.tcl,$(trial)/table.log,$(LANE),$(LANE_DIR));)
	@cat $(foreach trial,$(TRIALS),$(trial)/table.log) | grep -v '^read \|^generated-by\|^\[' | tee $(TRIALS_DIR)/$(TRIALS_TABLE)

lane-seed-trials: $(MACRO_LIST)
	@mkdir -p $(TRIALS_DIR)
	@$(foreach seed,$(LANE_TRIAL_SEEDS),$(call lane_trial,seed_$(seed),LANE_PLACE_SEED=$(seed));)
	@$(foreach trial,$(TRIALS),export TRIAL=$(trial); $(call layout,flow/lane/outline_trials.tcl,$(trial)/table.log,$(LANE),$(LANE_DIR));)
	@cat $(foreach trial,$(TRIALS),$(trial)/table.log) | grep -v '^read \|^generated-by\|^\[' | tee $(TRIALS_DIR)/$(TRIALS_TABLE)

# --------------------------------------------------------------------------
# Lane: checks, equivalence and picture
# --------------------------------------------------------------------------
LANE_PLACED := $(LANE_DIR)/9_placed.odb

$(LANE_DIR)/stamps/check: flow/lane/check_floorplan.tcl flow/common/spares.tcl $(wildcard tb/pending) $(LANE_PLACED) \
	$(LANE_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE_DIR)/check_floorplan.rpt: $(LANE_DIR)/stamps/check
	$(call layout,flow/lane/check_floorplan.tcl,$(LANE_DIR)/logs/check_floorplan.log,$(LANE),$(LANE_DIR))
	cp $(LANE_DIR)/logs/check_floorplan.log $@

$(LANE_DIR)/stamps/equiv_netlist: flow/common/equivalence_netlist.tcl $(LANE_PLACED) $(LANE_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE_DIR)/9_placed_equiv.v: export EQUIV_STAGE = 9_placed
$(LANE_DIR)/9_placed_equiv.v: export EQUIV_REMOVED = scan_out*
$(LANE_DIR)/9_placed_equiv.v: $(LANE_DIR)/stamps/equiv_netlist
	$(call layout,flow/common/equivalence_netlist.tcl,$(LANE_DIR)/logs/equivalence_netlist.log,$(LANE),$(LANE_DIR))

$(LANE_DIR)/stamps/equiv: $(LANE_DIR)/9_placed_equiv.v $(LANE_RTL) tools/equivalence.yaml.in FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE_DIR)/equiv/pass: $(LANE_DIR)/stamps/equiv
	@$(call equivalence,$(LANE),$(LANE_RTL),$(LANE_DIR)/9_placed_equiv.v,$(LANE_DIR)/equiv,clk_core,scan_out,{scan_en: 0},$(LANE_DIR)/synth/stages)
	touch $@

$(LANE_DIR)/stamps/timing_%: flow/lane/report_timing.tcl constraints/sie_lane_%.sdc flow/common/spares.tcl \
	$(LANE_PLACED) $(LANE_FLOW) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE_DIR)/reports/9_placed_%.summary: export MODE = $*
$(LANE_DIR)/reports/9_placed_%.summary: $(LANE_DIR)/stamps/timing_%
	$(call layout,flow/lane/report_timing.tcl,$(LANE_DIR)/logs/report_timing_$*.log,$(LANE),$(LANE_DIR))
	@cat $@

$(LANE_DIR)/stamps/picture: flow/lane/picture.tcl $(LANE_DIR)/9_placed.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_DIR)/9_placed.def

doc/figures/sie_lane_placed.png: $(LANE_DIR)/stamps/picture
	mkdir -p $(dir $@) && QT_QPA_PLATFORM=offscreen DESIGN=$(LANE) RESULTS=$(LANE_DIR) MACRO_LIST=$(MACRO_LIST) \
	  VT_LIST='$(VT_LIST)' IMAGE=$@ openroad -threads $(THREADS) -no_splash -exit flow/lane/picture.tcl \
	  > $(LANE_DIR)/logs/picture.log 2>&1 || { tail -20 $(LANE_DIR)/logs/picture.log; exit 1; }

# Gate after global placement: untimed endpoints, unmatched constraints,
# illegal macros and unconnected supplies stop the build.
$(LANE_DIR)/gate.log: export GATE_STAGE = 8_scan_stitch
$(LANE_DIR)/gate.log: export GATE_SDC = constraints/sie_lane_func.sdc
$(LANE_DIR)/gate.log: $(LANE_DIR)/8_scan_stitch.odb flow/common/gate.tcl flow/common/spares.tcl \
	constraints/sie_lane_func.sdc constraints/periods.sdc
	$(call layout,flow/common/gate.tcl,$@.tmp,$(LANE),$(LANE_DIR))
	mv $@.tmp $@

.PHONY: lane-gate
lane-gate: $(LANE_DIR)/gate.log

# Spare clusters of the final database, as the spare stage left them
$(LANE_DIR)/spares_final.rpt: export SPARE_LEVEL = lane
$(LANE_DIR)/spares_final.rpt: export CHECK_INPUT = $(LANE_FINAL)
$(LANE_DIR)/spares_final.rpt: $(LANE_FINAL) flow/common/check_spares.tcl flow/common/spares.tcl
	$(call layout,flow/common/check_spares.tcl,$(LANE_DIR)/logs/spares_final.log,$(LANE),$(LANE_DIR))
	cp $(LANE_DIR)/logs/spares_final.log $@
	@grep -E '^spare_[a-z]+ ' $@

.PHONY: lane-synth lane-place lane-timing lane-check lane-equiv lane-picture lane
lane-synth:   $(LANE_DIR)/synth/$(LANE).v
lane-place:   $(LANE_PLACED)
lane-timing:  $(LANE_DIR)/reports/9_placed_func.summary $(LANE_DIR)/reports/9_placed_shift.summary
lane-check:   $(LANE_DIR)/check_floorplan.rpt
lane-equiv:   $(LANE_DIR)/equiv/pass
lane-picture: doc/figures/sie_lane_placed.png
lane: lane-place lane-timing lane-check lane-equiv lane-picture \
	lane-route lane-final-timing lane-spares-final lane-gds lane-views lane-routed-picture

# --------------------------------------------------------------------------
# Everything, and CI
# --------------------------------------------------------------------------
.PHONY: all ci clean clean-lane
all: kit test-withdrawn lane top top-picture rect-top rect-top-picture handoff

ci: test-withdrawn lane-check lane-equiv top-check

clean: clean-lane top-clean rect-top-clean
	rm -rf $(KIT) $(BUILD)/withdrawn_shape

clean-lane:
	rm -rf $(LANE_DIR)

-include flow/top/top.mk

# The rectangle, sie_top_rect: make rect-TARGET makes TARGET of the top's
# rules for that level, from the same netlist and lane
RECT := sie_top_rect
rect-%: FORCE
	$(MAKE) --no-print-directory TOP_LEVEL=$(RECT) $*

# --------------------------------------------------------------------------
# Continuous integration: the test command of the README
# --------------------------------------------------------------------------
SIGNOFF := signoff
# --record or --release for the whole runs of lane-signoff and top-signoff
SIGNOFF_ARGS ?=
CI_OUT  := $(BUILD)/signoff

.PHONY: check check-function check-flow check-early probe-path
check: check-function check-flow check-early

# Benches, coverage and mutants at both levels
check-function:
	$(SIGNOFF) run signoff/sie_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_sie_lane
	$(SIGNOFF) run signoff/sie_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_sie_top

# Periods, withdrawn shape, probe round trip, the probe unit, lane task
# rules, the top bench with lane monitors, the lane rules and the probe
# answers on the RTL, the lane through placement with its gate, floorplan
# check and equivalence, the gate and floorplan check of each top, and the
# planted faults of the floorplans, metal-ID ties, spare items and timing
# gate
check-flow: own-periods own-periods-fault test-withdrawn probe-path probe-unit probe-unit-fault lane-task-rule own-lane-monitors-rtl \
	own-lane-rules-rtl own-probe-answers-rtl \
	lane-gate lane-check lane-equiv top-gate top-check top-floorplan-fault top-metal-id-fault top-macro-faults \
	rect-top-gate rect-top-check rect-top-floorplan-fault rect-top-metal-id-fault rect-top-macro-faults \
	own-spares-fault own-timing-gate-fault

# The clock periods of the sign-off design and limits files against the
# constraints' one value; the planted fault reads a copy of the periods at
# 1,000 ps for clk_core and must fail on it.
PERIOD_FILES := constraints/periods.sdc designs/sie_lane.json designs/sie_top.json -- \
	signoff/sie_lane.limits.toml signoff/sie_top.limits.toml signoff/sie_top_rect.limits.toml
.PHONY: own-periods own-periods-fault
own-periods:
	tclsh checks/periods.tcl $(PERIOD_FILES)

own-periods-fault:
	@mkdir -p $(BUILD)/faults/periods
	@sed 's/^set core_period .*/set core_period   1000/' constraints/periods.sdc > $(BUILD)/faults/periods/periods.sdc
	@echo "planted: clk_core at 1000 ps in $(BUILD)/faults/periods/periods.sdc"
	@if tclsh checks/periods.tcl $(BUILD)/faults/periods/periods.sdc $(wordlist 2,100,$(PERIOD_FILES)) \
	    > $(BUILD)/faults/periods/run.log 2>&1; then \
	  echo "FAIL  planted fault: the period check passes clk_core at 1000 ps"; exit 1; fi
	@sed 's/^/      /' $(BUILD)/faults/periods/run.log
	@grep -q '^FAIL  periods: designs/sie_top.json: clk_core at $(CORE_PERIOD_NS) ns, the constraints give 1000 ps' \
	  $(BUILD)/faults/periods/run.log \
	  && echo "PASS  planted fault: the period check fails on clk_core at 1000 ps" \
	  || { echo "FAIL  planted fault: the period check fails, but not on clk_core"; exit 1; }

# The verdict is the bench's last line; PROBE_ARGS can plant a fault
PROBE_ARGS ?=
probe-path:
	mkdir -p $(BUILD)/probe_path
	$(call simulate,tests/probe_path_tb.f,probe_path_tb,1) +period_ns=$(CORE_PERIOD_NS) $(PROBE_ARGS) \
	  > $(BUILD)/probe_path/run.log 2>&1 || { tail -5 $(BUILD)/probe_path/run.log; exit 1; }
	grep '^FIGURE' $(BUILD)/probe_path/run.log
	test "$$(tail -1 $(BUILD)/probe_path/run.log)" = "BENCH PASS"

# The probe unit alone: IDs at the range's edges for every high bit of the
# base, and open counts past 128 with late answers
.PHONY: probe-unit
probe-unit:
	mkdir -p $(BUILD)/probe_unit
	$(call simulate,tests/probe_unit_tb.f,probe_unit_tb,1) \
	  > $(BUILD)/probe_unit/run.log 2>&1 || { grep -E '^ERROR|^BENCH' $(BUILD)/probe_unit/run.log; exit 1; }
	grep '^tasks' $(BUILD)/probe_unit/run.log
	test "$$(tail -1 $(BUILD)/probe_unit/run.log)" = "BENCH PASS"

# The sign-off command's draw left bit 14 of the range compare stuck at 0
# alive in the top bench; the probe-unit bench must fail on it.
PROBE_UNIT_FAULT     := tests/faults/probe_high_bit_stuck.patch
PROBE_UNIT_FAULT_DIR := $(BUILD)/faults/probe_high_bit_stuck
.PHONY: probe-unit-fault
probe-unit-fault:
	@rm -rf $(PROBE_UNIT_FAULT_DIR) && mkdir -p $(PROBE_UNIT_FAULT_DIR) && cp -r rtl $(PROBE_UNIT_FAULT_DIR)/
	@patch -d $(PROBE_UNIT_FAULT_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(PROBE_UNIT_FAULT) \
	  > $(PROBE_UNIT_FAULT_DIR)/patch.log 2>&1 \
	  || { echo "FAIL  planted fault: the patch does not apply, see $(PROBE_UNIT_FAULT_DIR)/patch.log"; exit 1; }
	@sed "s|^rtl/|$(PROBE_UNIT_FAULT_DIR)/rtl/|" tests/probe_unit_tb.f > $(PROBE_UNIT_FAULT_DIR)/planted.f
	@$(call simulate,$(PROBE_UNIT_FAULT_DIR)/planted.f,probe_unit_tb,1) > $(PROBE_UNIT_FAULT_DIR)/run.log 2>&1; \
	if [ "$$(tail -1 $(PROBE_UNIT_FAULT_DIR)/run.log)" = "BENCH PASS" ]; then \
	  echo "FAIL  planted fault: the probe-unit bench passes bit 14 of the range compare stuck at 0"; exit 1; fi; \
	grep -m 2 '^ERROR' $(PROBE_UNIT_FAULT_DIR)/run.log | sed 's/^/      /'; \
	echo "PASS  planted fault: bit 14 of the range compare stuck at 0 fails the probe-unit bench"

# The lane's task rules at its pins. RULE_ARGS=+break_rule=NAME (third_task,
# held_half or held_stage) breaks one on purpose, and the run then fails.
RULE_ARGS ?=
.PHONY: lane-task-rule
lane-task-rule:
	mkdir -p $(BUILD)/lane_task_rule
	$(call simulate,tests/lane_task_rule_tb.f,lane_task_rule_tb,1) $(RULE_ARGS) \
	  > $(BUILD)/lane_task_rule/run.log 2>&1 || { grep -E '^ERROR|^BENCH' $(BUILD)/lane_task_rule/run.log; exit 1; }
	test "$$(tail -1 $(BUILD)/lane_task_rule/run.log)" = "BENCH PASS"

# Constraints and taps of each placed level
check-early: lane-gate top-gate rect-top-gate
	$(SIGNOFF) run signoff/sie_lane.toml --early $(LANE_DIR)/8_scan_stitch.def --out $(CI_OUT)/ci_sie_lane_early
	$(SIGNOFF) run signoff/sie_top.toml --early $(TOP_DIR)/7_scan_stitch.def --out $(CI_OUT)/ci_sie_top_early
	$(SIGNOFF) run signoff/$(RECT).toml --early $(BUILD)/$(RECT)/7_scan_stitch.def --out $(CI_OUT)/ci_$(RECT)_early
-include checks/checks.mk

# --------------------------------------------------------------------------
# Hand-off views and the whole sign-off
# --------------------------------------------------------------------------
# The top's views are written as the lane's are: a corner a session, from
# the layout constraints without input drivers and scan setup cuts. The
# Liberty carries the level's name, the LEF the module's.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEWS_SDC := $(TOP_VIEWS_DIR)/sie_top_views.sdc

$(TOP_VIEWS_SDC): constraints/sie_top.sdc constraints/periods.sdc Makefile
	mkdir -p $(dir $@) && $(VIEWS_SDC_FILTER) $< > $@ && cp constraints/periods.sdc $(dir $@)

$(TOP_VIEWS_DIR)/macros_%.txt: $(TOP_MACROS)
	mkdir -p $(dir $@) && sed '/^sie_lane /s/_SS\.lib/_$*.lib/' $< > $@

$(TOP_VIEWS_DIR)/$(TOP_LEVEL)_%.lib: export CORNER = $*
$(TOP_VIEWS_DIR)/$(TOP_LEVEL)_%.lib: export VIEWS_SDC = $(TOP_VIEWS_SDC)
$(TOP_VIEWS_DIR)/$(TOP_LEVEL)_%.lib: private MACRO_LIST = $(TOP_VIEWS_DIR)/macros_$*.txt
$(TOP_VIEWS_DIR)/$(TOP_LEVEL)_%.lib: $(TOP_DIR)/final.odb $(TOP_VIEWS_SDC) $(TOP_VIEWS_DIR)/macros_%.txt \
	flow/top/handoff.tcl flow/common/corners.tcl
	$(call layout,flow/top/handoff.tcl,$(TOP_DIR)/logs/handoff_$*.log,$(TOP),$(TOP_DIR))

$(TOP_VIEWS_DIR)/sie_top.lef: $(TOP_VIEWS_DIR)/$(TOP_LEVEL)_SS.lib

# --------------------------------------------------------------------------
# Hand-off folder: both levels for chip integration
# --------------------------------------------------------------------------
# Each file is copied under its level's name, or written for the folder by
# a script of flow/handoff, and the manifest names the script that made it.
HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift
HANDOFF_FILES   :=

# OpenROAD sessions on the folder and the kit, outside the layout tool. A
# name in the constraints that matches nothing is only a warning there.
HANDOFF_SESSION = VT_LIST='$(VT_LIST)' HANDOFF=$(HANDOFF) HANDOFF_MACROS=$(HANDOFF)/macros.txt \
	HANDOFF_CORNERS='$(HANDOFF_CORNERS)' openroad -threads $(THREADS) -no_splash -no_init -exit
HANDOFF_UNMATCHED := ' not found\.$$|no valid objects
HANDOFF_RENAME    := flow/handoff/rename_design.tcl

# $(call handoff_copy,FILE,SOURCE,MADE_BY,STEP): FILE of the folder is a copy
# of SOURCE, which the target MADE_BY writes with the script STEP
define handoff_copy
$(HANDOFF)/$(1): $(3)
	mkdir -p $$(dir $$@) && cp $(strip $(2)) $$@
HANDOFF_FILES += $(1)=$(4)
endef

# $(call handoff_level,LEVEL,RESULTS,BLOCKS,MODULE): parasitics at each
# corner and self-contained constraints of each mode. BLOCKS are the
# hardened blocks inside the level, read as their hand-off views. MODULE is
# given where the level's results and constraints carry another name than
# the level's, and the parasitics are then renamed to the level.
define handoff_level
$(1)_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)

$$($(1)_HANDOFF_SPEF): export HANDOFF = $(HANDOFF)
$$($(1)_HANDOFF_SPEF): export HANDOFF_CORNERS = $(HANDOFF_CORNERS)
$$($(1)_HANDOFF_SPEF) &: $(2)/final.odb flow/handoff/extract.tcl $(if $(4),$(HANDOFF_RENAME))
	$$(call layout,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/$(1)_extract.log,$(1),$(2))
	$(if $(4),for spef in $$($(1)_HANDOFF_SPEF); do \
	  tclsh $(HANDOFF_RENAME) spef $(4) $(1) $$$$spef || { rm -f $$($(1)_HANDOFF_SPEF); exit 1; }; done)

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(or $(4),$(1))_%.sdc constraints/periods.sdc $$($(1)_HANDOFF_SPEF) $(HANDOFF)/$(1)/$(1).def \
	$(foreach block,$(3),$(HANDOFF)/$(block)/$(block).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib)) \
	$(HANDOFF)/macros.txt flow/handoff/write_sdc.tcl flow/handoff/kit.tcl
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=$(1) HANDOFF_BLOCKS='$(3)' HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  $$(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }
	@if grep -E "$$(HANDOFF_UNMATCHED)" $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; then rm -f $$@; exit 1; fi
	@tail -1 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log

HANDOFF_FILES += $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=flow/handoff/extract.tcl$(if $(4),+$(HANDOFF_RENAME))) \
	$(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=flow/handoff/write_sdc.tcl)
endef

# $(call handoff_rename,FILE,SOURCE,MADE_BY,STEP,FORMAT): FILE of the folder
# is SOURCE, written by STEP under the module's name, with the design
# renamed to the rectangle's. The manifest names both scripts.
define handoff_rename
$(HANDOFF)/$(1): $(3) $(HANDOFF_RENAME)
	mkdir -p $$(dir $$@) && tclsh $(HANDOFF_RENAME) $(5) $(TOP) $(RECT) $(2) $$@
HANDOFF_FILES += $(1)=$(4)+$(HANDOFF_RENAME)
endef

# $(call rename_gds,SOURCE,TARGET,OLD,NEW,LOG): GDS with its top cell renamed
rename_gds = mkdir -p $(dir $(2)) $(dir $(5)) && QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd source=$(1) -rd target=$(2) -rd old=$(3) -rd new=$(4) -r flow/handoff/rename_gds.py > $(5) 2>&1 \
	  || { tail -5 $(5); exit 1; }

# Kit: the withdrawal script and the run-time macro list it writes
$(eval $(call handoff_copy,withdraw_macros.tcl,flow/kit/withdraw_macros.tcl,flow/kit/withdraw_macros.tcl,repository))
$(eval $(call handoff_copy,macros.txt,$(MACRO_LIST),$(MACRO_LIST),flow/kit/withdraw_macros.tcl))

# Lane
$(eval $(call handoff_copy,$(LANE)/$(LANE).odb,$(LANE_FINAL),$(LANE_FINAL),flow/lane/final.tcl))
$(eval $(call handoff_copy,$(LANE)/$(LANE).def,$(LANE_DIR)/final.def,$(LANE_FINAL),flow/lane/final.tcl))
$(eval $(call handoff_copy,$(LANE)/$(LANE).v,$(LANE_DIR)/final.v,$(LANE_FINAL),flow/lane/final.tcl))
$(eval $(call handoff_copy,$(LANE)/$(LANE).gds,$(LANE_GDS),$(LANE_GDS),flow/common/stream_gds.py))
$(eval $(call handoff_copy,$(LANE)/$(LANE).lef,$(LANE_VIEWS_DIR)/sie_lane.lef,$(LANE_VIEWS_DIR)/sie_lane.lef,flow/lane/abstract.tcl))
$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call handoff_copy,$(LANE)/$(LANE)_$(corner).lib,\
	$(LANE_VIEWS_DIR)/sie_lane_$(corner).lib,$(LANE_VIEWS_DIR)/sie_lane_$(corner).lib,flow/lane/abstract.tcl)))
$(eval $(call handoff_level,$(LANE),$(LANE_DIR),))

# Top, with the lanes merged into its GDS, from one results folder: an
# ECO's folder is build/sie_top_NAME, with its final script and its table
# of used spares under eco/NAME. Revision C hands off the top that make
# builds in build/sie_top. The rectangle's folder is a level's, not an
# ECO's.
HANDOFF_TOP_DIR  := $(BUILD)/$(TOP)
HANDOFF_TOP_ECO  := $(patsubst $(TOP)_%,%,$(filter-out $(TOP) $(RECT),$(notdir $(HANDOFF_TOP_DIR))))
HANDOFF_TOP_STEP := $(if $(HANDOFF_TOP_ECO),eco/$(HANDOFF_TOP_ECO)/final.tcl,flow/top/final.tcl)
HANDOFF_TOP_USED := $(if $(HANDOFF_TOP_ECO),eco/$(HANDOFF_TOP_ECO)/spares_used.csv)

$(eval $(call handoff_copy,$(TOP)/$(TOP).odb,$(HANDOFF_TOP_DIR)/final.odb,$(HANDOFF_TOP_DIR)/final.odb,$(HANDOFF_TOP_STEP)))
$(eval $(call handoff_copy,$(TOP)/$(TOP).def,$(HANDOFF_TOP_DIR)/final.def,$(HANDOFF_TOP_DIR)/final.odb,$(HANDOFF_TOP_STEP)))
$(eval $(call handoff_copy,$(TOP)/$(TOP).v,$(HANDOFF_TOP_DIR)/final.v,$(HANDOFF_TOP_DIR)/final.odb,$(HANDOFF_TOP_STEP)))
$(eval $(call handoff_copy,$(TOP)/$(TOP).gds,$(HANDOFF_TOP_DIR)/final.gds,$(HANDOFF_TOP_DIR)/final.gds,flow/top/stream_gds.py))
$(eval $(call handoff_copy,$(TOP)/$(TOP).lef,$(HANDOFF_TOP_DIR)/views/sie_top.lef,$(HANDOFF_TOP_DIR)/views/sie_top.lef,flow/top/handoff.tcl))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(TOP)/$(TOP)_$(corner).lib,\
	$(HANDOFF_TOP_DIR)/views/sie_top_$(corner).lib,$(HANDOFF_TOP_DIR)/views/sie_top_$(corner).lib,flow/top/handoff.tcl)))
$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_DIR),$(LANE)))

# Spare maps: the lane's spares, and the top's own with each lane
# instance's in top coordinates. An ECO's top marks the spares that the ECO
# uses and lists the free ones by cluster and cell in the pool.
$(HANDOFF)/$(LANE)/$(LANE)_spares.csv: $(LANE_FINAL) flow/handoff/spare_map.tcl flow/common/spares.tcl
	tclsh flow/handoff/spare_map.tcl $@ $(LANE_DIR)/final.def '$(CELL_LEFS)'

HANDOFF_SPARE_MAP  := $(HANDOFF)/$(TOP)/$(TOP)_spares.csv
HANDOFF_SPARE_POOL := $(if $(HANDOFF_TOP_ECO),$(HANDOFF)/$(TOP)/$(TOP)_spare_pool.csv)

$(HANDOFF_SPARE_MAP) $(HANDOFF_SPARE_POOL) &: $(HANDOFF_TOP_DIR)/final.odb $(LANE_FINAL) $(HANDOFF_TOP_USED) \
	flow/handoff/spare_map.tcl flow/common/spares.tcl
	tclsh flow/handoff/spare_map.tcl $(if $(HANDOFF_TOP_ECO),-used $(HANDOFF_TOP_ECO)=$(HANDOFF_TOP_USED) -pool $(HANDOFF_SPARE_POOL)) \
	  $(HANDOFF_SPARE_MAP) $(HANDOFF_TOP_DIR)/final.def '$(CELL_LEFS)' $(LANE_DIR)/final.def $(LANE)

HANDOFF_FILES += $(LANE)/$(LANE)_spares.csv=flow/handoff/spare_map.tcl $(TOP)/$(TOP)_spares.csv=flow/handoff/spare_map.tcl \
	$(if $(HANDOFF_TOP_ECO),$(TOP)/$(TOP)_spare_pool.csv=flow/handoff/spare_map.tcl)

# Metal-ID ties of the top, with the tie that drives each bit
$(HANDOFF)/$(TOP)/$(TOP)_metal_id.csv: $(HANDOFF_TOP_DIR)/final.odb flow/handoff/metal_id_map.tcl flow/common/spares.tcl
	tclsh flow/handoff/metal_id_map.tcl $@ $(HANDOFF_TOP_DIR)/final.def

HANDOFF_FILES += $(TOP)/$(TOP)_metal_id.csv=flow/handoff/metal_id_map.tcl

# The rectangle, with the lanes merged into its GDS as for the L. Its
# results carry the module's name, sie_top, since sign-off reads them. Each
# view here is renamed to the level's, but the Liberty, which is written
# under it. The odb keeps the module's name and is not handed off.
RECT_DIR   := $(BUILD)/$(RECT)
RECT_FINAL := $(RECT_DIR)/final.odb $(RECT_DIR)/final.gds $(RECT_DIR)/views/sie_top.lef \
	$(foreach corner,SS TT FF,$(RECT_DIR)/views/$(RECT)_$(corner).lib)

# The top's rules make these for the rectangle in a make of its own, which
# rewrites a file only when it changes
ifneq ($(TOP_LEVEL),$(RECT))
$(RECT_FINAL) &: FORCE
	$(MAKE) --no-print-directory TOP_LEVEL=$(RECT) $(RECT_FINAL)
endif

$(eval $(call handoff_rename,$(RECT)/$(RECT).def,$(RECT_DIR)/final.def,$(RECT_DIR)/final.odb,flow/top/final.tcl,def))
$(eval $(call handoff_rename,$(RECT)/$(RECT).v,$(RECT_DIR)/final.v,$(RECT_DIR)/final.odb,flow/top/final.tcl,verilog))
$(eval $(call handoff_rename,$(RECT)/$(RECT).lef,$(RECT_DIR)/views/sie_top.lef,$(RECT_DIR)/views/sie_top.lef,flow/top/handoff.tcl,lef))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(RECT)/$(RECT)_$(corner).lib,\
	$(RECT_DIR)/views/$(RECT)_$(corner).lib,$(RECT_DIR)/views/$(RECT)_$(corner).lib,flow/top/handoff.tcl)))

$(HANDOFF)/$(RECT)/$(RECT).gds: $(RECT_DIR)/final.gds flow/handoff/rename_gds.py
	$(call rename_gds,$(RECT_DIR)/final.gds,$@,$(TOP),$(RECT),$(HANDOFF_LOGS)/$(RECT)_gds.log)
	@tail -1 $(HANDOFF_LOGS)/$(RECT)_gds.log

HANDOFF_FILES += $(RECT)/$(RECT).gds=flow/top/stream_gds.py+flow/handoff/rename_gds.py

$(eval $(call handoff_level,$(RECT),$(RECT_DIR),$(LANE),$(TOP)))

$(HANDOFF)/$(RECT)/$(RECT)_spares.csv: $(RECT_DIR)/final.odb $(LANE_FINAL) flow/handoff/spare_map.tcl flow/common/spares.tcl
	tclsh flow/handoff/spare_map.tcl $@ $(RECT_DIR)/final.def '$(CELL_LEFS)' $(LANE_DIR)/final.def $(LANE)

$(HANDOFF)/$(RECT)/$(RECT)_metal_id.csv: $(RECT_DIR)/final.odb flow/handoff/metal_id_map.tcl flow/common/spares.tcl
	tclsh flow/handoff/metal_id_map.tcl $@ $(RECT_DIR)/final.def

HANDOFF_FILES += $(RECT)/$(RECT)_spares.csv=flow/handoff/spare_map.tcl $(RECT)/$(RECT)_metal_id.csv=flow/handoff/metal_id_map.tcl

# Changed masks of an ECO's top: every layer and datatype of revision B's
# GDS and the ECO's, compared by XOR. The layers that the ECO's sign-off
# configuration freezes must not differ, or the file is not written.
ifneq ($(HANDOFF_TOP_ECO),)
HANDOFF_MASKS   := $(TOP)/$(TOP)_$(HANDOFF_TOP_ECO)_masks.csv
HANDOFF_FROZEN  := signoff/$(TOP)_$(HANDOFF_TOP_ECO).toml
compare_masks = mkdir -p $(dir $(3)) $(HANDOFF_LOGS) && QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd before=$(1) -rd after=$(2) -rd out=$(3) -rd layer_props=$(ASAP7)/KLayout/asap7.lyp \
	  -rd frozen="$$(sed -n 's/^layers *= *\[\(.*\)\]/\1/p' $(HANDOFF_FROZEN) | tr -d '",')" \
	  -r flow/handoff/compare_masks.py > $(4) 2>&1

$(HANDOFF)/$(HANDOFF_MASKS): $(TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_FROZEN) flow/handoff/compare_masks.py
	$(call compare_masks,$(TOP_DIR)/final.gds,$(HANDOFF_TOP_DIR)/final.gds,$@,$(HANDOFF_LOGS)/$(TOP)_masks.log) \
	  || { tail -5 $(HANDOFF_LOGS)/$(TOP)_masks.log; rm -f $@; exit 1; }
	@tail -2 $(HANDOFF_LOGS)/$(TOP)_masks.log

HANDOFF_FILES += $(HANDOFF_MASKS)=flow/handoff/compare_masks.py
endif

# Files of an earlier layout of the folder are removed, so that the
# manifest lists every file that the folder holds.
HANDOFF_PATHS = $(foreach entry,$(HANDOFF_FILES),$(HANDOFF)/$(firstword $(subst =, ,$(entry))))

$(HANDOFF)/manifest.csv: $(HANDOFF_PATHS) flow/handoff/manifest.tcl FORCE
	find $(HANDOFF) -type f $(foreach path,$(HANDOFF_PATHS) $@,! -path '$(path)') -print -delete
	tclsh flow/handoff/manifest.tcl write $(HANDOFF) $(HANDOFF_FILES)

# --------------------------------------------------------------------------
# Hand-off check: the views read afresh in OpenROAD
# --------------------------------------------------------------------------
# Each run is LEVEL_MODE_CORNER. A level reads its own netlist, SPEF and
# constraints from the folder, the blocks inside it as their LEF and
# Liberty, and the kit. A run fails on an error, an unmatched name, a loaded
# net without parasitics or a negative slack. Both tops hold the lane as a
# block. The names check then reads every level's views side by side.
HANDOFF_CHECK_RUNS ?= $(foreach level,$(TOP) $(RECT) $(LANE),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: handoff handoff-check signoff
handoff: $(HANDOFF)/manifest.csv

handoff-check:
	@tclsh flow/handoff/manifest.tcl verify $(HANDOFF)
	@mkdir -p $(HANDOFF_LOGS); status=0; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	  corner=$${run##*_}; level_mode=$${run%_*}; mode=$${level_mode##*_}; level=$${level_mode%_*}; \
	  blocks=$$(test $$level != $(LANE) && echo $(LANE)); \
	  log=$(HANDOFF_LOGS)/check_$$run.log; \
	  DESIGN=$$level HANDOFF_BLOCKS="$$blocks" HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(HANDOFF_SESSION) flow/handoff/check.tcl > $$log 2>&1; code=$$?; \
	  errors=$$(grep -c -E '^(\[ERROR|Error)' $$log); \
	  warnings=$$(grep -c -E '^(\[WARNING|Warning)' $$log); \
	  unmatched=$$(grep -c -E "$(HANDOFF_UNMATCHED)" $$log); \
	  result=$$(sed -n 's/^handoff_check [^:]*: //p' $$log); \
	  verdict=PASS; \
	  if [ $$code -ne 0 ] || [ $$errors -ne 0 ] || [ $$unmatched -ne 0 ] || [ -z "$$result" ]; then \
	    verdict=FAIL; status=1; fi; \
	  echo "$$verdict  handoff $$level $$mode $$corner: $$errors errors, $$warnings warnings," \
	    "$$unmatched unmatched names; $${result:-no result, see $$log}"; \
	done; \
	for sdc in $(HANDOFF)/*/*.sdc; do \
	  if grep -q -e /opt/signoff -e '^ *source ' $$sdc; then echo "FAIL  handoff $$sdc refers outside itself"; status=1; fi; \
	done; \
	python3 flow/handoff/check_names.py $(HANDOFF) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Planted faults of the hand-off's own checks
# --------------------------------------------------------------------------
# The top's spare map runs with the ECO's table less its last row, and must
# fail on that pin. The mask comparison runs on the lane's GDS against a
# copy with one 0.1 um square added on M5, and must fail on M5.
HANDOFF_FAULT_DIR := $(BUILD)/handoff_fault

.PHONY: handoff-fault
handoff-fault: $(HANDOFF_TOP_DIR)/final.odb $(LANE_FINAL) $(LANE_GDS)
	@test -n "$(HANDOFF_TOP_ECO)" || { echo "FAIL  planted fault: the hand-off top $(HANDOFF_TOP_DIR) is no ECO"; exit 1; }
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	@sed '$$d' $(HANDOFF_TOP_USED) > $(HANDOFF_FAULT_DIR)/spares_used.csv
	@pin=$$(tail -1 $(HANDOFF_TOP_USED) | cut -d, -f1,3 | tr , /); echo "planted: $$pin left out of the used spares"; \
	if tclsh flow/handoff/spare_map.tcl -used $(HANDOFF_TOP_ECO)=$(HANDOFF_FAULT_DIR)/spares_used.csv \
	    -pool $(HANDOFF_FAULT_DIR)/spare_pool.csv $(HANDOFF_FAULT_DIR)/spares.csv $(HANDOFF_TOP_DIR)/final.def \
	    '$(CELL_LEFS)' $(LANE_DIR)/final.def $(LANE) > $(HANDOFF_FAULT_DIR)/spare_map.log 2>&1; then \
	  echo "FAIL  planted fault: the spare map takes a table without $$pin"; exit 1; fi; \
	sed -n 's/^  /      /p' $(HANDOFF_FAULT_DIR)/spare_map.log; \
	if grep -q "^  $$pin is on " $(HANDOFF_FAULT_DIR)/spare_map.log; then \
	  echo "PASS  planted fault: the spare map fails on the missing $$pin"; \
	else echo "FAIL  planted fault: the spare map fails, but not on $$pin"; exit 1; fi
	@python3 -c 'import sys, pya; layout = pya.Layout(); layout.read(sys.argv[1]); \
	  square = pya.DBox(1.0, 1.0, 1.1, 1.1).to_itype(layout.dbu); \
	  layout.top_cell().shapes(layout.layer(50, 0)).insert(square); layout.write(sys.argv[2])' \
	  $(LANE_GDS) $(HANDOFF_FAULT_DIR)/lane_m5.gds
	@echo "planted: a square on M5 (50/0) in $(HANDOFF_FAULT_DIR)/lane_m5.gds"
	@if $(call compare_masks,$(LANE_GDS),$(HANDOFF_FAULT_DIR)/lane_m5.gds,$(HANDOFF_FAULT_DIR)/masks.csv,$(HANDOFF_FAULT_DIR)/masks.log); then \
	  echo "FAIL  planted fault: the mask comparison passes a change on M5"; exit 1; fi; \
	grep -E '^50,0,' $(HANDOFF_FAULT_DIR)/masks.csv | sed 's/^/      /'; \
	if grep -q 'frozen layers changed: M5 drawing$$' $(HANDOFF_FAULT_DIR)/masks.log; then \
	  echo "PASS  planted fault: the mask comparison fails on M5"; \
	else tail -3 $(HANDOFF_FAULT_DIR)/masks.log; echo "FAIL  planted fault: the mask comparison fails, but not on M5 alone"; exit 1; fi

# The names check reads a copy of the folder with the rectangle's LEF
# macro, Liberty cells and GDS top cell named back to sie_top, and must
# fail on sie_top defined by both tops in exactly those views.
HANDOFF_NAMES_FAULT := $(BUILD)/handoff_names_fault
HANDOFF_NAMES_COPY  := $(HANDOFF_NAMES_FAULT)/handoff
HANDOFF_NAMES_CLASH := FAIL  names: $(TOP) defined by $(TOP) (LEF, Liberty SS TT FF, GDS, netlist) and $(RECT) (LEF, Liberty SS TT FF, GDS)

.PHONY: handoff-names-fault
handoff-names-fault:
	@for file in $(HANDOFF)/manifest.csv $(HANDOFF)/$(RECT)/$(RECT).lef $(HANDOFF)/$(RECT)/$(RECT).gds \
	    $(foreach corner,SS TT FF,$(HANDOFF)/$(RECT)/$(RECT)_$(corner).lib); do \
	  test -r $$file || { echo "FAIL  planted fault: missing input $$file"; exit 1; }; done
	@rm -rf $(HANDOFF_NAMES_FAULT) && mkdir -p $(HANDOFF_NAMES_FAULT) && cp -a $(HANDOFF) $(HANDOFF_NAMES_COPY)
	@python3 flow/handoff/check_names.py $(HANDOFF_NAMES_COPY) > $(HANDOFF_NAMES_FAULT)/reference.log 2>&1 \
	  || { sed 's/^/      /' $(HANDOFF_NAMES_FAULT)/reference.log; \
	       echo "FAIL  planted fault: $(HANDOFF) fails the names check without the fault"; exit 1; }
	@{ tclsh $(HANDOFF_RENAME) lef $(RECT) $(TOP) $(HANDOFF_NAMES_COPY)/$(RECT)/$(RECT).lef && \
	  for corner in SS TT FF; do \
	    tclsh $(HANDOFF_RENAME) liberty $(RECT) $(TOP) $(HANDOFF_NAMES_COPY)/$(RECT)/$(RECT)_$$corner.lib || exit 1; done; } \
	  > $(HANDOFF_NAMES_FAULT)/plant.log 2>&1 || { cat $(HANDOFF_NAMES_FAULT)/plant.log; exit 1; }
	@$(call rename_gds,$(HANDOFF)/$(RECT)/$(RECT).gds,$(HANDOFF_NAMES_COPY)/$(RECT)/$(RECT).gds,$(RECT),$(TOP),$(HANDOFF_NAMES_FAULT)/plant_gds.log)
	@echo "planted: the rectangle's LEF macro, Liberty cells (SS TT FF) and GDS top cell named $(TOP) in $(HANDOFF_NAMES_COPY)/$(RECT)"
	@python3 flow/handoff/check_names.py $(HANDOFF_NAMES_COPY) > $(HANDOFF_NAMES_FAULT)/planted.log 2>&1; status=$$?; \
	grep '^FAIL' $(HANDOFF_NAMES_FAULT)/planted.log | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -qxF '$(HANDOFF_NAMES_CLASH)' $(HANDOFF_NAMES_FAULT)/planted.log; then \
	  echo "PASS  planted fault: the names check fails on $(TOP) defined by both tops"; \
	else echo "FAIL  planted fault: the names check does not fail on the clash, see $(HANDOFF_NAMES_FAULT)/planted.log"; exit 1; fi

# --------------------------------------------------------------------------
# Pictures: the spare fields of both levels
# --------------------------------------------------------------------------
# $(call picture_session,SCRIPT,IMAGE,LOG,SETTINGS): one OpenROAD session
# with the settings in its environment. It reads the DEF, since OpenROAD
# does not read the layout tool's databases.
picture_session = mkdir -p $(dir $(2)) $(dir $(3)) && rm -f $(2) && \
	$(4) QT_QPA_PLATFORM=offscreen VT_LIST='$(VT_LIST)' IMAGE=$(2) \
	openroad -gui -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }

doc/figures/sie_lane_spares.png: $(LANE_FINAL) flow/common/picture_spares.tcl
	$(call picture_session,flow/common/picture_spares.tcl,$@,$(LANE_DIR)/logs/picture_spares.log,\
	  DESIGN=$(LANE) RESULTS=$(LANE_DIR) MACRO_LIST=$(MACRO_LIST) PICTURE_DEF=$(LANE_DIR)/final.def \
	  PICTURE_RESOLUTION=0.1 USED_SPARES=)
	@tail -1 $(LANE_DIR)/logs/picture_spares.log

doc/figures/sie_top_spares.png: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_USED) $(TOP_MACROS) flow/common/picture_spares.tcl
	$(call picture_session,flow/common/picture_spares.tcl,$@,$(HANDOFF_TOP_DIR)/logs/picture_spares.log,\
	  DESIGN=$(TOP) RESULTS=$(HANDOFF_TOP_DIR) MACRO_LIST=$(TOP_MACROS) PICTURE_DEF=$(HANDOFF_TOP_DIR)/final.def \
	  PICTURE_RESOLUTION=0.25 USED_SPARES=$(HANDOFF_TOP_USED))
	@tail -1 $(HANDOFF_TOP_DIR)/logs/picture_spares.log

.PHONY: spare-pictures
spare-pictures: doc/figures/sie_lane_spares.png doc/figures/sie_top_spares.png

# Every level from the committed files to GDS, the sign-off command at each
# level, lane first, and the project's own checks on the final files of
# both tops and on the hand-off folder, with its planted clash of names
signoff: handoff
	$(MAKE) lane-signoff
	$(MAKE) top-signoff
	$(MAKE) rect-top-signoff
	$(MAKE) own-checks CHECKS_STAGE=final
	$(MAKE) rect-own-checks CHECKS_STAGE=final
	$(MAKE) handoff-check
	$(MAKE) handoff-names-fault

# The released levels read at another core period
-include flow/period_read/period_read.mk
