# ==========================================================================
# Makefile: Tuamotu-SIE build, kit list, lane flow and checks
# ==========================================================================

include tools/tools.mk

BUILD := build
KIT   := $(BUILD)/kit

.DEFAULT_GOAL := all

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
LANE_FLOW := flow/common/stage.tcl flow/common/views.tcl flow/common/cells.tcl flow/lane/settings.tcl \
	$(MACRO_LIST) $(LANE_SDC)

$(LANE_DIR)/stamps/synth: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl flow/common/cells.tcl $(MACRO_LIST) FORCE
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
	7_global_place 8_scan_stitch 9_placed

lane_script_2_floorplan    := flow/lane/floorplan.tcl
lane_script_3_macros       := flow/lane/macros.tcl
lane_script_4_pins         := flow/lane/pins.tcl
lane_script_5_power        := flow/lane/power.tcl
lane_script_6_scan_swap    := flow/lane/scan_swap.tcl
lane_script_7_global_place := flow/lane/global_place.tcl
lane_script_8_scan_stitch  := flow/lane/scan_stitch.tcl
lane_script_9_placed       := flow/lane/detail_place.tcl

lane_input_2_floorplan    := $(LANE_DIR)/synth/$(LANE).v
lane_input_3_macros       := $(LANE_DIR)/2_floorplan.odb
lane_input_4_pins         := $(LANE_DIR)/3_macros.odb
lane_input_5_power        := $(LANE_DIR)/4_pins.odb
lane_input_6_scan_swap    := $(LANE_DIR)/5_power.odb flow/common/scan.tcl
lane_input_7_global_place := $(LANE_DIR)/6_scan_swap.odb
lane_input_8_scan_stitch  := $(LANE_DIR)/7_global_place.odb flow/common/scan.tcl
lane_input_9_placed       := $(LANE_DIR)/8_scan_stitch.odb

define lane_stage
$(LANE_DIR)/stamps/$(1): $(lane_script_$(1)) $(lane_input_$(1)) $(LANE_FLOW) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(VT_LIST) $$(THREADS)

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/stamps/$(1)
	$$(call layout,$(lane_script_$(1)),$(LANE_DIR)/logs/$(1).log,$(LANE),$(LANE_DIR))
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call lane_stage,$(stage))))

# --------------------------------------------------------------------------
# Lane: checks, equivalence and picture
# --------------------------------------------------------------------------
LANE_PLACED := $(LANE_DIR)/9_placed.odb

$(LANE_DIR)/stamps/check: flow/lane/check_floorplan.tcl $(LANE_PLACED) $(LANE_FLOW) FORCE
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

$(LANE_DIR)/stamps/timing_%: flow/lane/report_timing.tcl constraints/sie_lane_%.sdc $(LANE_PLACED) $(LANE_FLOW) FORCE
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
$(LANE_DIR)/gate.log: $(LANE_DIR)/8_scan_stitch.odb flow/common/gate.tcl constraints/sie_lane_func.sdc
	$(call layout,flow/common/gate.tcl,$@.tmp,$(LANE),$(LANE_DIR))
	mv $@.tmp $@

.PHONY: lane-gate
lane-gate: $(LANE_DIR)/gate.log

.PHONY: lane-synth lane-place lane-timing lane-check lane-equiv lane-picture lane
lane-synth:   $(LANE_DIR)/synth/$(LANE).v
lane-place:   $(LANE_PLACED)
lane-timing:  $(LANE_DIR)/reports/9_placed_func.summary $(LANE_DIR)/reports/9_placed_shift.summary
lane-check:   $(LANE_DIR)/check_floorplan.rpt
lane-equiv:   $(LANE_DIR)/equiv/pass
lane-picture: doc/figures/sie_lane_placed.png
lane: lane-place lane-timing lane-check lane-equiv lane-picture

# --------------------------------------------------------------------------
# Everything, and CI
# --------------------------------------------------------------------------
.PHONY: all ci clean clean-lane
all: kit test-withdrawn lane top top-picture

ci: test-withdrawn lane-check lane-equiv top-check

clean: clean-lane top-clean
	rm -rf $(KIT) $(BUILD)/withdrawn_shape

clean-lane:
	rm -rf $(LANE_DIR)

-include flow/top/top.mk

# --------------------------------------------------------------------------
# Continuous integration: the test command of the README
# --------------------------------------------------------------------------
SIGNOFF := signoff
CI_OUT  := $(BUILD)/signoff

.PHONY: check check-function check-flow check-early probe-path
check: check-function check-flow check-early

# Benches and mutants at both levels
check-function:
	$(SIGNOFF) run signoff/sie_lane.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_sie_lane
	$(SIGNOFF) run signoff/sie_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_sie_top

# Withdrawn shape, probe round trip, the lane through placement with its
# gate, floorplan check and equivalence, and the top's gate and check
check-flow: test-withdrawn probe-path lane-gate lane-check lane-equiv top-gate top-check

# The verdict is the bench's last line; PROBE_ARGS can plant a fault
PROBE_ARGS ?=
probe-path:
	mkdir -p $(BUILD)/probe_path
	$(call simulate,tests/probe_path_tb.f,probe_path_tb,1) +period_ns=1.0 $(PROBE_ARGS) \
	  > $(BUILD)/probe_path/run.log 2>&1 || { tail -5 $(BUILD)/probe_path/run.log; exit 1; }
	grep '^FIGURE' $(BUILD)/probe_path/run.log
	test "$$(tail -1 $(BUILD)/probe_path/run.log)" = "BENCH PASS"

# Constraints and taps of each placed level
check-early: lane-gate top-gate
	$(SIGNOFF) run signoff/sie_lane.toml --early $(LANE_DIR)/8_scan_stitch.def --out $(CI_OUT)/ci_sie_lane_early
	$(SIGNOFF) run signoff/sie_top.toml --early $(TOP_DIR)/7_scan_stitch.def --out $(CI_OUT)/ci_sie_top_early
