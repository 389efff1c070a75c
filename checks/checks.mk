# ==========================================================================
# checks.mk: the project's own sign-off checks
# ==========================================================================

# The checks read the placed levels until the routed ones have been through
# sign-off: netlists are written from the placed DEFs and parasitics are
# estimated from placement. CHECKS_STAGE=final points them at the netlists
# and SPEF of the sign-off runs in LANE_SIGNOFF_RUN and TOP_SIGNOFF_RUN.
# Any input can be given alone on the command line.
#
# Targets that other checks measure are not checked again: uncertainty,
# port delays, setup and hold at SS and FF (sign-off sdc and slack), routing
# and supply layers (sign-off routing and both floorplan checks), IR drop at
# each level's share (sign-off ir) and the merge rate (the lane's goal).
#
# TOP_LEVEL picks the top that the checks read. The rectangle
# (make rect-own-checks) runs the checks that read the top, on its own
# layout, netlist and sign-off run, and keeps every file in its results
# folder, so that the two tops never share one.

ifeq ($(TOP_LEVEL),$(TOP))
CHECKS                := $(BUILD)/checks
CHECKS_LEVEL          :=
else
CHECKS                := $(TOP_DIR)/checks
CHECKS_LEVEL          := $(TOP_LEVEL)
endif
CHECKS_STAGE          ?= placed
LANE_SIGNOFF_RUN      ?= $(BUILD)/signoff/sie_lane_full
TOP_SIGNOFF_RUN       ?= $(BUILD)/signoff/$(TOP_LEVEL)_full
PLACED_LANE_DEF       ?= $(LANE_DIR)/9_placed.def
PLACED_TOP_DEF        ?= $(TOP_DIR)/8_placed.def
CHECKS_CELL_MODELS    := $(CHECKS)/cells/asap7_cells.v
CHECKS_RTL_MODELS     := $(sort $(wildcard rtl/models/*.sv))
CHECKS_MEMORY_MODELS  := $(sort $(wildcard rtl/models/fake*.sv))
CHECKS_LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
CHECKS_SLVT_LIMIT     := 25
CHECKS_ROUND_TRIP     := 9

ifeq ($(CHECKS_STAGE),final)
LANE_NETLIST          ?= $(LANE_SIGNOFF_RUN)/layout/final.v
TOP_NETLIST           ?= $(TOP_SIGNOFF_RUN)/layout/final.v
LANE_SPEF_SS          ?= $(LANE_SIGNOFF_RUN)/parasitics/SS.spef
LANE_SPEF_FF          ?= $(LANE_SIGNOFF_RUN)/parasitics/FF.spef
TOP_SPEF_SS           ?= $(TOP_SIGNOFF_RUN)/parasitics/SS.spef
TOP_SPEF_FF           ?= $(TOP_SIGNOFF_RUN)/parasitics/FF.spef
TOP_LAYOUT            ?= $(TOP_DIR)/final.def
CHECKS_PARASITICS     := extracted
CHECKS_PLACED_VIEWS   :=
else
LANE_NETLIST          ?= $(CHECKS)/placed/sie_lane.v
TOP_NETLIST           ?= $(CHECKS)/placed/sie_top.v
LANE_SPEF_SS          ?= $(CHECKS)/placed/sie_lane.placement_estimate.spef
LANE_SPEF_FF          ?= $(LANE_SPEF_SS)
TOP_SPEF_SS           ?= $(CHECKS)/placed/sie_top.placement_estimate.spef
TOP_SPEF_FF           ?= $(TOP_SPEF_SS)
TOP_LAYOUT            ?= $(PLACED_TOP_DEF)
CHECKS_PARASITICS     := estimate
CHECKS_PLACED_VIEWS   := $(CHECKS)/placed/sie_lane.v $(CHECKS)/placed/sie_top.v
endif

XCHECK_LANE_RTL       ?= $(LANE_RTL)
XCHECK_TOP_RTL        ?= $(sort $(LANE_RTL) $(TOP_RTL))

# $(call check_inputs,FILES): a FAIL line and a stop for each missing input
check_inputs = for file in $(1); do test -r $$file || { echo "FAIL  missing input $$file"; exit 1; }; done

# $(call check_verdict,LOG,STATUS,NAME): the log's PASS and FAIL lines; a run
# that ended badly without a FAIL line fails with the end of its log
check_verdict = grep -E '^(PASS|FAIL)  ' $(1); \
	if [ $(2) -ne 0 ] && ! grep -q '^FAIL  ' $(1); then \
	  echo "FAIL  $(3): ended with status $(2) and no verdict, see $(1)"; tail -5 $(1); fi; \
	test $(2) -eq 0 && ! grep -q '^FAIL  ' $(1) && grep -q '^PASS  ' $(1)

# --------------------------------------------------------------------------
# Inputs: cell models, and the placed levels' netlists and estimates
# --------------------------------------------------------------------------
$(CHECKS_CELL_MODELS): checks/cell_models.tcl
	tclsh checks/cell_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# A missing DEF is no prerequisite, so that the recipe reports it
$(CHECKS)/placed/sie_lane.v: export PLACED_DEF = $(PLACED_LANE_DEF)
$(CHECKS)/placed/sie_lane.v: export PLACED_NETLIST = $@
$(CHECKS)/placed/sie_lane.v: export PLACED_SPEF = $(CHECKS)/placed/sie_lane.placement_estimate.spef
$(CHECKS)/placed/sie_lane.v: checks/placed_views.tcl $(wildcard $(PLACED_LANE_DEF))
	@$(call check_inputs,$(PLACED_LANE_DEF))
	$(call layout,checks/placed_views.tcl,$(CHECKS)/placed/sie_lane.log,$(LANE),$(CHECKS)/placed)

$(CHECKS)/placed/sie_top.v: export PLACED_DEF = $(PLACED_TOP_DEF)
$(CHECKS)/placed/sie_top.v: export PLACED_NETLIST = $@
$(CHECKS)/placed/sie_top.v: export PLACED_SPEF = $(CHECKS)/placed/sie_top.placement_estimate.spef
$(CHECKS)/placed/sie_top.v: private MACRO_LIST = $(TOP_MACROS)
$(CHECKS)/placed/sie_top.v: checks/placed_views.tcl $(wildcard $(PLACED_TOP_DEF))
	@$(call check_inputs,$(PLACED_TOP_DEF) $(TOP_MACROS))
	$(call layout,checks/placed_views.tcl,$(CHECKS)/placed/sie_top.log,$(TOP),$(CHECKS)/placed)

.PHONY: checks-placed-views
checks-placed-views: $(CHECKS_PLACED_VIEWS)

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------
# The chains are traced in the netlist for their lengths and polarity, and
# the simulation must see its pattern at each scan output after exactly
# that many shifts. At the top the lanes are their netlist, so chains 0 to
# 11 run through them.
.PHONY: own-scan-lane own-scan-top
own-scan-lane: export TRACE_NETLISTS = $(LANE_NETLIST)
own-scan-lane: export TRACE_PLUSARGS = $(CHECKS)/scan/sie_lane_chains.f
own-scan-lane: $(CHECKS_CELL_MODELS) $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(LANE_NETLIST))
	@rm -f $(TRACE_PLUSARGS)
	@$(call layout,checks/scan_trace.tcl,$(CHECKS)/scan/sie_lane_trace.log,$(LANE),$(CHECKS)/scan)
	@grep '^scan_trace' $(CHECKS)/scan/sie_lane_trace.log
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) \
	  checks/scan_chain_check.sv checks/sie_lane_scan_tb.sv '-f $(TRACE_PLUSARGS)' > $(CHECKS)/scan/sie_lane.f
	@$(call check_simulate_netlist,$(CHECKS)/scan/sie_lane.f,sie_lane_scan_tb,1) \
	  > $(CHECKS)/scan/sie_lane.log 2>&1; status=$$?; \
	$(call check_verdict,$(CHECKS)/scan/sie_lane.log,$$status,scan sie_lane)

own-scan-top: export TRACE_NETLISTS = $(TOP_NETLIST) $(LANE_NETLIST)
own-scan-top: export TRACE_PLUSARGS = $(CHECKS)/scan/sie_top_chains.f
own-scan-top: $(CHECKS_CELL_MODELS) $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(TOP_NETLIST) $(LANE_NETLIST))
	@rm -f $(TRACE_PLUSARGS)
	@$(call layout,checks/scan_trace.tcl,$(CHECKS)/scan/sie_top_trace.log,$(TOP),$(CHECKS)/scan)
	@grep '^scan_trace' $(CHECKS)/scan/sie_top_trace.log
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) $(TOP_NETLIST) \
	  checks/scan_chain_check.sv checks/sie_top_scan_tb.sv '-f $(TRACE_PLUSARGS)' > $(CHECKS)/scan/sie_top.f
	@$(call check_simulate_netlist,$(CHECKS)/scan/sie_top.f,sie_top_scan_tb,1) \
	  > $(CHECKS)/scan/sie_top.log 2>&1; status=$$?; \
	$(call check_verdict,$(CHECKS)/scan/sie_top.log,$$status,scan sie_top)

# --------------------------------------------------------------------------
# Four-state simulation: no unknown control output after reset
# --------------------------------------------------------------------------
# The RTL and the netlist of each level run the same short bench from X.
.PHONY: own-xcheck-lane own-xcheck-top
own-xcheck-lane: $(CHECKS_CELL_MODELS) $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(XCHECK_LANE_RTL) $(LANE_NETLIST))
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(CHECKS_RTL_MODELS) $(XCHECK_LANE_RTL) checks/sie_lane_xcheck_tb.sv +view=RTL \
	  > $(CHECKS)/xcheck/sie_lane_rtl.f
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) \
	  checks/sie_lane_xcheck_tb.sv +view=netlist > $(CHECKS)/xcheck/sie_lane_netlist.f
	@$(call check_simulate,$(CHECKS)/xcheck/sie_lane_rtl.f,sie_lane_xcheck_tb,1) \
	  > $(CHECKS)/xcheck/sie_lane_rtl.log 2>&1; rtl=$$?; \
	$(call check_simulate_netlist,$(CHECKS)/xcheck/sie_lane_netlist.f,sie_lane_xcheck_tb,1) \
	  > $(CHECKS)/xcheck/sie_lane_netlist.log 2>&1; netlist=$$?; \
	{ $(call check_verdict,$(CHECKS)/xcheck/sie_lane_rtl.log,$$rtl,four-state sie_lane RTL); } ; rtl=$$?; \
	{ $(call check_verdict,$(CHECKS)/xcheck/sie_lane_netlist.log,$$netlist,four-state sie_lane netlist); } ; \
	test $$? -eq 0 -a $$rtl -eq 0

own-xcheck-top: $(CHECKS_CELL_MODELS) $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(XCHECK_TOP_RTL) $(TOP_NETLIST) $(LANE_NETLIST))
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(CHECKS_RTL_MODELS) $(XCHECK_TOP_RTL) checks/sie_top_xcheck_tb.sv +view=RTL \
	  > $(CHECKS)/xcheck/sie_top_rtl.f
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) $(TOP_NETLIST) \
	  checks/sie_top_xcheck_tb.sv +view=netlist > $(CHECKS)/xcheck/sie_top_netlist.f
	@$(call check_simulate,$(CHECKS)/xcheck/sie_top_rtl.f,sie_top_xcheck_tb,1) \
	  > $(CHECKS)/xcheck/sie_top_rtl.log 2>&1; rtl=$$?; \
	$(call check_simulate_netlist,$(CHECKS)/xcheck/sie_top_netlist.f,sie_top_xcheck_tb,1) \
	  > $(CHECKS)/xcheck/sie_top_netlist.log 2>&1; netlist=$$?; \
	{ $(call check_verdict,$(CHECKS)/xcheck/sie_top_rtl.log,$$rtl,four-state sie_top RTL); } ; rtl=$$?; \
	{ $(call check_verdict,$(CHECKS)/xcheck/sie_top_netlist.log,$$netlist,four-state sie_top netlist); } ; \
	test $$? -eq 0 -a $$rtl -eq 0

# --------------------------------------------------------------------------
# Lane monitors in the top bench
# --------------------------------------------------------------------------
# The top bench runs with monitors bound to every sie_lane instance on the
# RTL, on the top's synthesized netlist and on the netlists of both levels.
# The sign-off bench must leave these binds out. The lanes of the
# synthesized top are RTL, because the lane is a hardened block there.
# The netlists start from unknown states, as in the four-state runs. Every
# run must end with BENCH PASS and note each lane bound and no report, and
# the timed run must give the same round trip at the lanes' pins as at the
# ports. MONITOR_BINDS= leaves the binds out, and the runs then fail.
MONITOR_RUNS          ?= lists workload core_reset both_resets random
MONITOR_TIMED_RUN     := lists
MONITOR_BINDS         ?= tb/sie_lane_monitor_binds.sv
MONITOR_BENCH         := model/sie_engine_model_pkg.sv tb/sie_lane_monitor_pkg.sv \
	tb/sie_lane_probe_monitor.sv tb/sie_lane_task_checker.sv $(MONITOR_BINDS) tb/sie_top_tb.sv
MONITOR_RTL           ?= $(sort $(LANE_RTL) $(TOP_RTL))
MONITOR_SYNTH_NETLIST ?= $(TOP_DIR)/synth/$(TOP).v

# $(call monitor_runs,VIEW,TITLE,SIMULATE): each run on the file list of
# VIEW with the simulation macro SIMULATE, and a PASS or FAIL line each
monitor_runs = status=0; \
	for run in $(MONITOR_RUNS); do \
	  log=$(CHECKS)/monitors/$(1)_$$run.log; \
	  $(call $(3),$(CHECKS)/monitors/$(1).f,sie_top_tb,1) +test=$$run > $$log 2>&1; simulated=$$?; \
	  timed=0; if [ $$run = $(MONITOR_TIMED_RUN) ]; then timed=1; fi; \
	  tclsh checks/lane_monitor_log.tcl $$log "$(2) $$run" $$simulated \
	    $(words $(CHECKS_LANE_INSTANCES)) $$timed || status=1; \
	done; exit $$status

.PHONY: own-lane-monitors own-lane-monitors-rtl own-lane-monitors-synth own-lane-monitors-netlist
own-lane-monitors-rtl:
	@$(call check_inputs,$(MONITOR_RTL) $(MONITOR_BENCH))
	@mkdir -p $(CHECKS)/monitors
	@printf '%s\n' $(CHECKS_RTL_MODELS) $(MONITOR_RTL) $(MONITOR_BENCH) > $(CHECKS)/monitors/rtl.f
	@$(call monitor_runs,rtl,RTL,check_simulate)

own-lane-monitors-synth: $(CHECKS_CELL_MODELS)
	@$(call check_inputs,$(MONITOR_SYNTH_NETLIST) $(LANE_RTL) $(MONITOR_BENCH))
	@mkdir -p $(CHECKS)/monitors
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(MONITOR_SYNTH_NETLIST) $(LANE_RTL) \
	  $(MONITOR_BENCH) > $(CHECKS)/monitors/synth.f
	@$(call monitor_runs,synth,synthesized top,check_simulate_netlist)

own-lane-monitors-netlist: $(CHECKS_CELL_MODELS) $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(TOP_NETLIST) $(LANE_NETLIST) $(MONITOR_BENCH))
	@mkdir -p $(CHECKS)/monitors
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) $(TOP_NETLIST) \
	  $(MONITOR_BENCH) > $(CHECKS)/monitors/netlist.f
	@$(call monitor_runs,netlist,$(CHECKS_STAGE) netlists,check_simulate_netlist)

-include checks/lane_rules.mk
-include checks/probe_answers.mk

own-lane-monitors:
	@status=0; \
	for view in rtl synth netlist; do \
	  $(MAKE) --no-print-directory own-lane-monitors-$$view || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Flat timing across the levels
# --------------------------------------------------------------------------
# One session for each mode and corner. FLAT_PERIODS (clock and period in
# ps, in pairs) tightens clocks for a trial, and FLAT_RUNS can pick runs.
FLAT_RUNS             ?= func_SS func_FF shift_SS shift_FF
FLAT_PERIODS          ?=

.PHONY: own-flat-timing
own-flat-timing: export FLAT_TOP_NETLIST = $(TOP_NETLIST)
own-flat-timing: export FLAT_LANE_NETLIST = $(LANE_NETLIST)
own-flat-timing: export FLAT_LANES = $(CHECKS_LANE_INSTANCES)
own-flat-timing: export FLAT_PARASITICS = $(CHECKS_PARASITICS)
own-flat-timing: $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF_SS) $(TOP_SPEF_FF) $(LANE_SPEF_SS) $(LANE_SPEF_FF))
	@mkdir -p $(CHECKS)/flat; status=0; \
	export FLAT_PERIODS='$(FLAT_PERIODS)'; \
	for run in $(FLAT_RUNS); do \
	  export FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_}; \
	  export FLAT_SDC=constraints/sie_top_$${run%_*}.sdc; \
	  case $$run in \
	    *_SS) export FLAT_TOP_SPEF=$(TOP_SPEF_SS) FLAT_LANE_SPEF=$(LANE_SPEF_SS) ;; \
	    *_FF) export FLAT_TOP_SPEF=$(TOP_SPEF_FF) FLAT_LANE_SPEF=$(LANE_SPEF_FF) ;; \
	  esac; \
	  export FLAT_SUMMARY=$(CHECKS)/flat/$$run.summary FLAT_REPORT=$(CHECKS)/flat/$$run.rpt; \
	  export FLAT_PORT_TIMES=$(CHECKS)/flat/$$run.ports; \
	  rm -f $$FLAT_SUMMARY; \
	  ( $(call layout,checks/flat_timing.tcl,$(CHECKS)/flat/$$run.log,$(TOP),$(CHECKS)/flat) ) > /dev/null; \
	  if [ -s $$FLAT_SUMMARY ]; then cat $$FLAT_SUMMARY; \
	  else echo "FAIL  flat $$run: no result, see $(CHECKS)/flat/$$run.log"; status=1; fi; \
	  grep -q '^FAIL' $$FLAT_SUMMARY 2>/dev/null && status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# --------------------------------------------------------------------------
.PHONY: own-slvt own-utilization own-channels own-probe-latency
own-slvt: $(CHECKS_PLACED_VIEWS)
	@status=0; \
	$(if $(CHECKS_LEVEL),,tclsh checks/slvt_share.tcl $(LANE) $(LANE_NETLIST) $(CHECKS_SLVT_LIMIT) || status=1;) \
	tclsh checks/slvt_share.tcl $(TOP_LEVEL) $(TOP_NETLIST) $(CHECKS_SLVT_LIMIT) || status=1; \
	exit $$status

# The lane's floorplan check measures the utilization, a figure of the
# placed lane, and its line is taken as it stands. Routing adds the tree,
# hold buffers, decaps and fill, which that check would count as cells.
own-utilization: export CHECK_INPUT = $(PLACED_LANE_DEF)
own-utilization:
	@$(call check_inputs,$(PLACED_LANE_DEF))
	@( $(call layout,flow/lane/check_floorplan.tcl,$(CHECKS)/targets/lane_floorplan.log,$(LANE),$(LANE_DIR)) ) > /dev/null; \
	line=$$(grep '^utilization ' $(CHECKS)/targets/lane_floorplan.log); \
	if [ -z "$$line" ]; then echo "FAIL  lane utilization: no figure, see $(CHECKS)/targets/lane_floorplan.log"; exit 1; fi; \
	echo "$$line" | awk '{ $$1 = ""; sub(/^ +/, ""); verdict = $$1; $$1 = ""; print verdict "  lane utilization" $$0 }'; \
	echo "$$line" | grep -q -E ' (PASS|OPEN) '

# Likewise the top's floorplan check for the channels between the lanes
own-channels: export CHECK_INPUT = $(TOP_LAYOUT)
own-channels: private MACRO_LIST = $(TOP_MACROS)
own-channels:
	@$(call check_inputs,$(TOP_LAYOUT) $(TOP_MACROS))
	@( $(call layout,flow/top/check_floorplan.tcl,$(CHECKS)/targets/top_floorplan.log,$(TOP),$(TOP_DIR)) ) > /dev/null; \
	lines=$$(grep '^channel ' $(CHECKS)/targets/top_floorplan.log); \
	if [ $$(echo "$$lines" | grep -c ' PASS \| FAIL ') -ne 2 ]; then \
	  echo "FAIL  lane channels: two figures expected, see $(CHECKS)/targets/top_floorplan.log"; exit 1; fi; \
	echo "$$lines" | awk '{ $$1 = ""; sub(/^ +/, ""); verdict = $$1; $$1 = ""; print verdict "  lane channel" $$0 }'; \
	! echo "$$lines" | grep -q ' FAIL '

# The probe-path bench measures the round trip without contention
own-probe-latency:
	@mkdir -p $(CHECKS)/targets
	@$(MAKE) --no-print-directory probe-path PROBE_ARGS='$(PROBE_ARGS) $(SIM_THREADS)' \
	  > $(CHECKS)/targets/probe_path.log 2>&1; status=$$?; \
	figure=$$(sed -n 's/^FIGURE probe_round_trip_cycles \([0-9]*\)$$/\1/p' $(BUILD)/probe_path/run.log 2>/dev/null); \
	if [ $$status -ne 0 ] || [ -z "$$figure" ]; then \
	  echo "FAIL  probe round trip: the probe-path bench failed, see $(CHECKS)/targets/probe_path.log"; exit 1; fi; \
	if [ $$figure -le $(CHECKS_ROUND_TRIP) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  probe round trip: $$figure cycles without contention, at most $(CHECKS_ROUND_TRIP)"; \
	test $$verdict = PASS

# --------------------------------------------------------------------------
# Clock gates: scan enables, gated flip-flops and memory clocks
# --------------------------------------------------------------------------
# Each level's own cells. own-gates-fault ties one gate's SE low in a copy
# of the lane netlist and passes only when the lane check fails on it.
GATES_LANE_LOG ?= $(CHECKS)/gates/sie_lane.log
GATES_TOP_LOG  ?= $(CHECKS)/gates/sie_top.log
GATES_FAULT    := tests/faults/se_tied_off.sed
GATES_PLANTED  := $(CHECKS)/gates/sie_lane_se_tied_off.v

.PHONY: own-gates-lane own-gates-top own-gates-fault
own-gates-lane: export GATES_NETLIST = $(LANE_NETLIST)
own-gates-lane: $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(LANE_NETLIST) $(MACRO_LIST))
	@( $(call layout,checks/clock_gates.tcl,$(GATES_LANE_LOG),$(LANE),$(CHECKS)/gates) ) > /dev/null; status=$$?; \
	$(call check_verdict,$(GATES_LANE_LOG),$$status,clock gates $(LANE))

own-gates-top: export GATES_NETLIST = $(TOP_NETLIST)
own-gates-top: private override MACRO_LIST = $(TOP_MACROS)
own-gates-top: $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(TOP_NETLIST) $(TOP_MACROS))
	@( $(call layout,checks/clock_gates.tcl,$(GATES_TOP_LOG),$(TOP),$(CHECKS)/gates) ) > /dev/null; status=$$?; \
	$(call check_verdict,$(GATES_TOP_LOG),$$status,clock gates $(TOP))

own-gates-fault: $(CHECKS_PLACED_VIEWS)
	@$(call check_inputs,$(LANE_NETLIST) $(GATES_FAULT))
	@mkdir -p $(CHECKS)/gates
	@sed -f $(GATES_FAULT) $(LANE_NETLIST) > $(GATES_PLANTED)
	@gate=$$(awk '/^ *ICG/ { name = $$2 } /\.SE\(1.b0\)/ { sub(/^\\/, "", name); print name; exit }' $(GATES_PLANTED)); \
	if [ -z "$$gate" ]; then echo "FAIL  planted fault: no gate's SE tied low in $(GATES_PLANTED)"; exit 1; fi; \
	echo "planted: SE of $$gate tied low in $(GATES_PLANTED)"; \
	$(MAKE) --no-print-directory own-gates-lane LANE_NETLIST=$(GATES_PLANTED) \
	  GATES_LANE_LOG=$(CHECKS)/gates/sie_lane_se_tied_off.log; \
	if [ $$? -ne 0 ] && grep -qF "FAIL  clock gates $(LANE): SE of $$gate comes from" $(CHECKS)/gates/sie_lane_se_tied_off.log; then \
	  echo "PASS  planted fault: the tied SE of $$gate is caught"; \
	else echo "FAIL  planted fault: the tied SE of $$gate is not caught"; exit 1; fi

# --------------------------------------------------------------------------
# Bump sources on their own rail's straps
# --------------------------------------------------------------------------
# Every IR source of the top's sign-off configuration must lie on an M9
# strap of its own net in the top's layout. own-bump-sources-fault moves
# one VSS source 5 um east, onto the VDD strap beside it, in a copy of the
# configuration and passes only when the check names that source.
BUMP_CONFIG   ?= signoff/$(TOP_LEVEL).toml
BUMP_LAYOUT   ?= $(TOP_LAYOUT)
BUMP_LOG      ?= $(CHECKS)/bump_sources/$(TOP_LEVEL).log
BUMP_FAULT    := tests/faults/bump_source_off_strap.sed
BUMP_PLANTED  := $(CHECKS)/bump_sources/$(TOP_LEVEL)_source_off_strap.toml

.PHONY: own-bump-sources own-bump-sources-fault
own-bump-sources: export CHECK_INPUT = $(BUMP_LAYOUT)
own-bump-sources: export SOURCES_CONFIG = $(BUMP_CONFIG)
own-bump-sources: private override MACRO_LIST = $(TOP_MACROS)
own-bump-sources:
	@$(call check_inputs,$(BUMP_CONFIG) $(BUMP_LAYOUT) $(TOP_MACROS))
	@( $(call layout,flow/top/check_bump_sources.tcl,$(BUMP_LOG),$(TOP),$(TOP_DIR)) ) > /dev/null; status=$$?; \
	$(call check_verdict,$(BUMP_LOG),$$status,bump sources)

own-bump-sources-fault:
	@$(call check_inputs,$(BUMP_CONFIG) $(BUMP_FAULT))
	@mkdir -p $(dir $(BUMP_PLANTED))
	@sed -f $(BUMP_FAULT) $(BUMP_CONFIG) > $(BUMP_PLANTED)
	@moved=$$(diff $(BUMP_CONFIG) $(BUMP_PLANTED) | sed -n 's/^> *\["M9", \([0-9.]*\), \([0-9.]*\)\],*$$/\1 \2/p'); \
	if [ -z "$$moved" ]; then echo "FAIL  planted fault: no VSS source moved in $(BUMP_PLANTED)"; exit 1; fi; \
	echo "planted: a VSS source moved to $$moved in $(BUMP_PLANTED)"; \
	$(MAKE) --no-print-directory own-bump-sources BUMP_LOG=$(CHECKS)/bump_sources/reference.log \
	  > $(CHECKS)/bump_sources/reference.txt 2>&1; status=$$?; sed 's/^/      /' $(CHECKS)/bump_sources/reference.txt; \
	test $$status -eq 0 || { echo "FAIL  planted fault: the check fails without the fault"; exit 1; }; \
	$(MAKE) --no-print-directory own-bump-sources BUMP_CONFIG=$(BUMP_PLANTED) \
	  BUMP_LOG=$(CHECKS)/bump_sources/planted.log > $(CHECKS)/bump_sources/planted.txt 2>&1; status=$$?; \
	grep -v '^make' $(CHECKS)/bump_sources/planted.txt | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -qF "FAIL  bump sources: VSS source M9 $$moved " $(CHECKS)/bump_sources/planted.log; then \
	  echo "PASS  planted fault: the VSS source moved to $$moved is caught"; \
	else echo "FAIL  planted fault: the VSS source moved to $$moved is not caught, see $(CHECKS)/bump_sources/planted.log"; exit 1; fi

# --------------------------------------------------------------------------
# Planted RTL faults
# --------------------------------------------------------------------------
# FAULT is a patch of tests/faults, applied to a copy of rtl/, and the run
# passes only when the bench fails on it. FAULT_BENCH is lane, top or
# xcheck (the top's four-state check), and FAULT_RUN holds the bench's
# plusargs, for example +test=probe. The same run on rtl/ as it stands
# must pass first, so that a bench that fails anyway catches nothing.
FAULT          ?=
FAULT_BENCH    ?= lane
FAULT_RUN      ?=
FAULT_NAME     := $(basename $(notdir $(FAULT)))
FAULT_DIR      := $(BUILD)/faults/$(FAULT_NAME)
FAULT_TITLE    := $(strip $(FAULT_BENCH) $(FAULT_RUN))

fault_files_lane   = cat tb/sie_lane_tb.f
fault_files_top    = cat tb/sie_top_tb.f
fault_files_xcheck = printf '%s\n' $(CHECKS_RTL_MODELS) $(XCHECK_TOP_RTL) checks/sie_top_xcheck_tb.sv +view=RTL
fault_run_lane     = $(call simulate,$(1),sie_lane_tb,1) +period_ns=$(CORE_PERIOD_NS)
fault_run_top      = $(call simulate,$(1),sie_top_tb,1) +period_ns=$(CORE_PERIOD_NS)
fault_run_xcheck   = $(call check_simulate,$(1),sie_top_xcheck_tb,1)

# A bench run ends with BENCH PASS, and the four-state run with its PASS
.PHONY: fault-bench
fault-bench:
	@test -n "$(FAULT)" -a -n "$(fault_run_$(FAULT_BENCH))" \
	  || { echo "FAIL  fault: give FAULT=tests/faults/NAME.patch and FAULT_BENCH=lane, top or xcheck"; exit 1; }
	@$(call check_inputs,$(FAULT))
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR) && cp -r rtl $(FAULT_DIR)/
	@patch -d $(FAULT_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(FAULT) > $(FAULT_DIR)/patch.log 2>&1 \
	  || { echo "FAIL  fault $(FAULT_NAME): the patch does not apply, see $(FAULT_DIR)/patch.log"; exit 1; }
	@for copy in reference planted; do \
	  root=rtl; test $$copy = planted && root=$(FAULT_DIR)/rtl; \
	  log=$(FAULT_DIR)/$(FAULT_BENCH)_$$copy.log; \
	  $(fault_files_$(FAULT_BENCH)) | sed "s|^rtl/|$$root/|" > $(FAULT_DIR)/$$copy.f; \
	  $(call fault_run_$(FAULT_BENCH),$(FAULT_DIR)/$$copy.f) $(FAULT_RUN) > $$log 2>&1; status=$$?; \
	  if [ $(FAULT_BENCH) = xcheck ]; then \
	    passed=$$(grep -c '^PASS  ' $$log); grep -q '^FAIL  ' $$log && passed=0; \
	  else passed=$$(tail -1 $$log | grep -c '^BENCH PASS$$'); fi; \
	  test $$status -ne 0 && passed=0; \
	  if [ $$copy = reference ] && [ $$passed -eq 0 ]; then \
	    echo "FAIL  fault $(FAULT_NAME): $(FAULT_TITLE) fails without the fault, see $$log"; exit 1; fi; \
	done; \
	log=$(FAULT_DIR)/$(FAULT_BENCH)_planted.log; \
	if [ $$passed -eq 0 ]; then \
	  grep -m 3 -iE '^(BENCH|FAIL)|error' $$log | sed 's/^/      /'; \
	  echo "PASS  fault $(FAULT_NAME) caught by $(FAULT_TITLE)"; \
	else echo "FAIL  fault $(FAULT_NAME) not caught by $(FAULT_TITLE), see $$log"; exit 1; fi

# --------------------------------------------------------------------------
# Reducer total gates against their load rule
# --------------------------------------------------------------------------
# The reducer alone, with each epoch total's gate enable compared in every
# cycle to the load rule of the bench's own model. own-reducer-gates-fault
# holds epoch 1's carry term at 1 in a copy of rtl/, which only opens that
# gate in idle cycles, and passes only when the bench reports that gate.
REDUCER_GATES_FILES := tests/reducer_gates_tb.f
REDUCER_GATES_FAULT := tests/faults/reducer_carry_stuck.patch
REDUCER_GATES_LOG   ?= $(CHECKS)/reducer_gates/rtl.log
REDUCER_RTL_ROOT    ?=
REDUCER_FAULT_DIR   := $(BUILD)/faults/$(basename $(notdir $(REDUCER_GATES_FAULT)))

.PHONY: own-reducer-gates own-reducer-gates-fault
own-reducer-gates:
	@$(call check_inputs,$(REDUCER_GATES_FILES))
	@mkdir -p $(dir $(REDUCER_GATES_LOG))
	@sed "s|^rtl/|$(REDUCER_RTL_ROOT)rtl/|" $(REDUCER_GATES_FILES) > $(basename $(REDUCER_GATES_LOG)).f
	@$(call check_inputs,$$(cat $(basename $(REDUCER_GATES_LOG)).f))
	@$(call simulate,$(basename $(REDUCER_GATES_LOG)).f,reducer_gates_tb,1) > $(REDUCER_GATES_LOG) 2>&1; status=$$?; \
	summary=$$(sed -n 's/^checked //p' $(REDUCER_GATES_LOG)); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(REDUCER_GATES_LOG))" = "BENCH PASS" ]; then \
	  echo "PASS  reducer total gates: $$summary"; \
	else echo "FAIL  reducer total gates: $${summary:-no summary, status $$status}, see $(REDUCER_GATES_LOG)"; exit 1; fi

# Both runs' lines are indented, so that the last line is the one verdict
own-reducer-gates-fault:
	@$(call check_inputs,$(REDUCER_GATES_FAULT))
	@rm -rf $(REDUCER_FAULT_DIR) && mkdir -p $(REDUCER_FAULT_DIR) && cp -r rtl $(REDUCER_FAULT_DIR)/
	@$(MAKE) --no-print-directory own-reducer-gates REDUCER_GATES_LOG=$(REDUCER_FAULT_DIR)/reference.log \
	  > $(REDUCER_FAULT_DIR)/reference.txt 2>&1; status=$$?; sed 's/^/      /' $(REDUCER_FAULT_DIR)/reference.txt; \
	test $$status -eq 0 || { echo "FAIL  planted fault: the reducer gate bench fails without the fault"; exit 1; }
	@patch -d $(REDUCER_FAULT_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(REDUCER_GATES_FAULT) \
	  > $(REDUCER_FAULT_DIR)/patch.log 2>&1 \
	  || { echo "FAIL  planted fault: the patch does not apply, see $(REDUCER_FAULT_DIR)/patch.log"; exit 1; }
	@log=$(REDUCER_FAULT_DIR)/planted.log; \
	$(MAKE) --no-print-directory own-reducer-gates REDUCER_RTL_ROOT=$(REDUCER_FAULT_DIR)/ REDUCER_GATES_LOG=$$log \
	  > $(REDUCER_FAULT_DIR)/planted.txt 2>&1; status=$$?; grep -v '^make' $(REDUCER_FAULT_DIR)/planted.txt | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -q '^ERROR edge [0-9]*: epoch 1 total gate enable 1, expected 0' $$log; then \
	  grep -m 2 '^ERROR' $$log | sed 's/^/      /'; \
	  echo "PASS  planted fault: epoch 1's carry term held at 1 is caught at its gate enable"; \
	else echo "FAIL  planted fault: epoch 1's carry term held at 1 is not caught, see $$log"; exit 1; fi

# --------------------------------------------------------------------------
# Spare clusters: planted faults in the floorplan checks
# --------------------------------------------------------------------------
# Each script of tests/faults edits a copy of the placed lane and writes it
# as a DEF, and the lane's floorplan check must fail on the item named
# beside it. The unplanted lane, read from its own DEF, must pass every
# spare item first. The top's check must fail its lane item when the lane
# DEF that it reads has lost a cluster.
SPARE_FAULTS    := spare_cluster_missing:spare_count spare_cluster_moved:spare_place \
	spare_flop_in_chain:spare_scan spare_cell_unfixed:spare_fixed spare_input_retied:spare_ties \
	spare_output_loaded:spare_open spare_cell_lvt:spare_vt spare_flop_clocked:spare_clock \
	spare_clusters_far:spare_reach

# The rectangle plants only the lane DEF that its own check reads
ifneq ($(CHECKS_LEVEL),)
SPARE_FAULTS    := spare_cluster_missing:spare_count
endif

SPARE_FAULT_DIR := $(CHECKS)/spare_faults

.PHONY: own-spares-fault own-spares-fault-lane own-spares-fault-top
own-spares-fault-lane:
	@$(call check_inputs,$(LANE_PLACED) $(PLACED_LANE_DEF))
	@mkdir -p $(SPARE_FAULT_DIR)
	@( export CHECK_INPUT=$(PLACED_LANE_DEF); \
	  $(call layout,flow/lane/check_floorplan.tcl,$(SPARE_FAULT_DIR)/reference.log,$(LANE),$(LANE_DIR)) ) > /dev/null; \
	if grep -qE '^spare_[a-z]+ +FAIL' $(SPARE_FAULT_DIR)/reference.log || \
	   ! grep -qE '^spare_reach +PASS' $(SPARE_FAULT_DIR)/reference.log; then \
	  echo "FAIL  planted spares: $(PLACED_LANE_DEF) fails without a fault, see $(SPARE_FAULT_DIR)/reference.log"; exit 1; fi
	@status=0; \
	for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry##*:}; planted=$(SPARE_FAULT_DIR)/$$fault.def; \
	  ( export PLANT_INPUT=$(LANE_PLACED) PLANT_OUTPUT=$$planted; \
	    $(call layout,tests/faults/$$fault.tcl,$(SPARE_FAULT_DIR)/$$fault.plant.log,$(LANE),$(LANE_DIR)) ) > /dev/null \
	    || { echo "FAIL  planted fault $$fault: not planted, see $(SPARE_FAULT_DIR)/$$fault.plant.log"; status=1; continue; }; \
	  grep '^planted' $(SPARE_FAULT_DIR)/$$fault.plant.log; \
	  ( export CHECK_INPUT=$$planted; \
	    $(call layout,flow/lane/check_floorplan.tcl,$(SPARE_FAULT_DIR)/$$fault.log,$(LANE),$(LANE_DIR)) ) > /dev/null; checked=$$?; \
	  grep -E "^$$item " $(SPARE_FAULT_DIR)/$$fault.log | cut -c1-200 | sed 's/^/      /'; \
	  if [ $$checked -ne 0 ] && grep -qE "^$$item +FAIL" $(SPARE_FAULT_DIR)/$$fault.log; then \
	    echo "PASS  planted fault $$fault: caught by $$item"; \
	  else echo "FAIL  planted fault $$fault: not caught by $$item, see $(SPARE_FAULT_DIR)/$$fault.log"; status=1; fi; \
	done; exit $$status

own-spares-fault-top: private override MACRO_LIST = $(TOP_MACROS)
own-spares-fault-top: own-spares-fault-lane
	@$(call check_inputs,$(TOP_PLACED) $(TOP_MACROS) $(SPARE_FAULT_DIR)/spare_cluster_missing.def)
	@( export LANE_SPARE_DEF=$(SPARE_FAULT_DIR)/spare_cluster_missing.def; \
	  $(call layout,flow/top/check_floorplan.tcl,$(SPARE_FAULT_DIR)/top_lane_missing.log,$(TOP),$(TOP_DIR)) ) > /dev/null; checked=$$?; \
	grep -E '^lane_spares +(PASS|FAIL) ' $(SPARE_FAULT_DIR)/top_lane_missing.log | head -1 | cut -c1-200 | sed 's/^/      /'; \
	if [ $$checked -ne 0 ] && [ $$(grep -cE '^lane_spares +FAIL' $(SPARE_FAULT_DIR)/top_lane_missing.log) -eq 4 ]; then \
	  echo "PASS  planted fault: a lane DEF without cluster 5 fails lane_spares at every instance"; \
	else echo "FAIL  planted fault: a lane DEF without cluster 5 is not caught, see $(SPARE_FAULT_DIR)/top_lane_missing.log"; exit 1; fi

own-spares-fault: own-spares-fault-top

# --------------------------------------------------------------------------
# Timing gate: a planted unclocked register
# --------------------------------------------------------------------------
# The gate lets through exactly the spare flops' tied clock pins. A copy of
# the stitched lane with one scan flop's clock moved onto a spare tie net
# must fail it, naming that pin, after the lane's own gate has passed.
GATE_FAULT_SCRIPT := tests/faults/unclocked_register.tcl
GATE_FAULT_DIR    := $(CHECKS)/gate_fault

.PHONY: own-timing-gate-fault
own-timing-gate-fault: export GATE_STAGE = 8_scan_stitch
own-timing-gate-fault: export GATE_SDC = constraints/sie_lane_func.sdc
own-timing-gate-fault: export PLANT_INPUT = $(LANE_DIR)/8_scan_stitch.odb
own-timing-gate-fault: export PLANT_OUTPUT = $(GATE_FAULT_DIR)/8_scan_stitch.odb
own-timing-gate-fault: $(LANE_DIR)/gate.log
	@$(call check_inputs,$(GATE_FAULT_SCRIPT))
	@grep -E '^(spares|GATE)' $(LANE_DIR)/gate.log | sed 's/^/      /'
	@mkdir -p $(GATE_FAULT_DIR)
	@( $(call layout,$(GATE_FAULT_SCRIPT),$(GATE_FAULT_DIR)/plant.log,$(LANE),$(LANE_DIR)) ) > /dev/null \
	  || { echo "FAIL  planted fault: not planted, see $(GATE_FAULT_DIR)/plant.log"; exit 1; }
	@pin=$$(sed -n 's/^planted: \([^ ]*\) on .*/\1/p' $(GATE_FAULT_DIR)/plant.log); echo "planted: $$pin on spare_00_low"; \
	( $(call layout,flow/common/gate.tcl,$(GATE_FAULT_DIR)/gate.log,$(LANE),$(GATE_FAULT_DIR)) ) > /dev/null; status=$$?; \
	grep -E '^(spares|GATE)' $(GATE_FAULT_DIR)/gate.log | cut -c1-200 | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -q '^GATE FAIL constraints' $(GATE_FAULT_DIR)/gate.log && grep -qF "  $$pin" $(GATE_FAULT_DIR)/gate.log; then \
	  echo "PASS  planted fault: the unclocked pin $$pin fails the gate"; \
	else echo "FAIL  planted fault: the unclocked pin $$pin passes the gate, see $(GATE_FAULT_DIR)/gate.log"; exit 1; fi

# --------------------------------------------------------------------------
# All of them
# --------------------------------------------------------------------------
CHECKS_ALL := own-scan-lane own-scan-top own-xcheck-lane own-xcheck-top own-lane-monitors \
	own-lane-rules own-lane-rules-fault own-probe-answers-rtl own-probe-answers-netlist own-probe-answers-fault \
	own-flat-timing own-slvt own-utilization own-channels own-probe-latency own-gates-lane own-gates-top \
	own-reducer-gates own-bump-sources own-spares-fault own-timing-gate-fault

# Another top runs those that read the top. The lane's, the RTL's and the
# synthesized netlist's are the same for both tops and run once.
ifneq ($(CHECKS_LEVEL),)
CHECKS_ALL := own-scan-top own-xcheck-top own-lane-monitors-netlist own-flat-timing own-slvt own-channels \
	own-gates-top own-bump-sources own-spares-fault
endif

.PHONY: own-checks
own-checks:
	@echo "own checks $(if $(CHECKS_LEVEL),of $(CHECKS_LEVEL) )on the $(CHECKS_STAGE) levels, parasitics: $(CHECKS_PARASITICS)"; \
	failed=""; \
	for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL$(if $(CHECKS_LEVEL), $(CHECKS_LEVEL)):$$failed"; exit 1; fi; \
	open=$$(awk '$$1 !~ /^#/ && NF && $$1 !~ /:/ { printf " %s", $$1 }' tb/pending 2>/dev/null); \
	if [ -n "$$open" ]; then echo "OWN CHECKS OPEN$(if $(CHECKS_LEVEL), $(CHECKS_LEVEL)):$$open"; \
	else echo "OWN CHECKS PASS$(if $(CHECKS_LEVEL), $(CHECKS_LEVEL))"; fi
