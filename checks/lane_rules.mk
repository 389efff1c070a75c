# ==========================================================================
# lane_rules.mk: replica and staging clock-gate checks of the lane
# ==========================================================================

# The lane bench runs with two kinds of monitors bound into sie_lane: each
# register copy against its original on every clk_core edge, and each
# staging macro's chip enable against an edge at its gated clock pin. The
# binds name RTL registers, or the netlist's cells and macro pins, which
# checks/lane_rules_binds.tcl reads from LANE_NETLIST. LANE_RULES_ROOT
# points the RTL runs at a copy of rtl/.
LANE_RULES_DIR         := $(CHECKS)/lane_rules
LANE_RULES_OUT         ?= $(LANE_RULES_DIR)
LANE_RULES_RUNS        ?= merge probe reset random workload
LANE_RULES_ROOT        ?=
LANE_RULES_MONITORS    := checks/sie_lane_replica_monitor.sv checks/sie_lane_gate_monitor.sv
LANE_RULES_BENCH       := model/sie_lane_model_pkg.sv tb/sie_lane_tb.sv
LANE_RULES_FAULT_RUNS  ?= random
LANE_RULES_FAULTS      := replica_missed_update:replica replica_reset_value:replica \
	replica_fields_reset_value:replica staging_gate_write_dropped:gate

# $(call lane_rules_runs,VIEW,TITLE,SIMULATE): the bench runs on the file
# list of VIEW, then one verdict for each run and one for all of them
lane_rules_runs = binds=$$(tclsh checks/lane_rules_binds.tcl $(1) $(LANE_RULES_OUT)/binds_$(1).sv $(LANE_NETLIST)) \
	  || { echo "$$binds"; exit 1; }; \
	replicas=$$(echo "$$binds" | sed -n 's/.* \([0-9]*\) replicas .*/\1/p'); \
	memories=$$(echo "$$binds" | sed -n 's/.*: \([0-9]*\) memories .*/\1/p'); \
	echo $(LANE_RULES_OUT)/binds_$(1).sv >> $(LANE_RULES_OUT)/$(1).f; \
	results=""; \
	for run in $(LANE_RULES_RUNS); do \
	  log=$(LANE_RULES_OUT)/$(1)_$$run.log; \
	  $(call $(3),$(LANE_RULES_OUT)/$(1).f,sie_lane_tb,1) +test=$$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  results="$$results $$log:$$?"; \
	done; \
	tclsh checks/lane_rules_log.tcl "$(2)" $$replicas $$memories $$results

.PHONY: own-lane-rules own-lane-rules-rtl own-lane-rules-netlist own-lane-rules-fault
own-lane-rules-rtl:
	@$(call check_inputs,tb/sie_lane_tb.f $(LANE_RULES_MONITORS) $(LANE_RULES_BENCH))
	@mkdir -p $(LANE_RULES_OUT)
	@{ sed "s|^rtl/|$(LANE_RULES_ROOT)rtl/|" tb/sie_lane_tb.f; printf '%s\n' $(LANE_RULES_MONITORS); } > $(LANE_RULES_OUT)/rtl.f
	@$(call check_inputs,$$(cat $(LANE_RULES_OUT)/rtl.f))
	@$(call lane_rules_runs,rtl,RTL,check_simulate)

# The placed view is built only where LANE_NETLIST names it
own-lane-rules-netlist: $(CHECKS_CELL_MODELS) $(filter $(LANE_NETLIST),$(CHECKS_PLACED_VIEWS))
	@$(call check_inputs,$(LANE_NETLIST) $(LANE_RULES_MONITORS) $(LANE_RULES_BENCH))
	@mkdir -p $(LANE_RULES_OUT)
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST) $(LANE_RULES_BENCH) \
	  $(LANE_RULES_MONITORS) > $(LANE_RULES_OUT)/netlist.f
	@$(call lane_rules_runs,netlist,netlist $(LANE_NETLIST),check_simulate_netlist)

own-lane-rules:
	@status=0; \
	for view in rtl netlist; do \
	  $(MAKE) --no-print-directory own-lane-rules-$$view || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# Each patch of LANE_RULES_FAULTS goes onto a copy of rtl/, which is run as
# RTL and synthesized and run as a netlist. Both must fail with the named
# monitor's report. The unplanted RTL and the lane's synthesized netlist
# must pass the same runs first.
lane_rules_report_replica := lane rules: replica
lane_rules_report_gate    := clock gate removed

own-lane-rules-fault: $(LANE_DIR)/synth/$(LANE).v $(CHECKS_CELL_MODELS)
	@$(call check_inputs,$(foreach entry,$(LANE_RULES_FAULTS),tests/faults/$(firstword $(subst :, ,$(entry))).patch))
	@mkdir -p $(LANE_RULES_DIR)
	@$(MAKE) --no-print-directory own-lane-rules-rtl LANE_RULES_RUNS='$(LANE_RULES_FAULT_RUNS)' \
	  LANE_RULES_OUT=$(LANE_RULES_DIR)/reference_rtl > $(LANE_RULES_DIR)/reference_rtl.txt 2>&1; status=$$?; \
	sed 's/^/      /' $(LANE_RULES_DIR)/reference_rtl.txt; \
	test $$status -eq 0 || { echo "FAIL  planted lane rules: the RTL fails without a fault"; exit 1; }
	@$(MAKE) --no-print-directory own-lane-rules-netlist LANE_RULES_RUNS='$(LANE_RULES_FAULT_RUNS)' \
	  LANE_NETLIST=$(LANE_DIR)/synth/$(LANE).v LANE_RULES_OUT=$(LANE_RULES_DIR)/reference_netlist \
	  > $(LANE_RULES_DIR)/reference_netlist.txt 2>&1; status=$$?; \
	sed 's/^/      /' $(LANE_RULES_DIR)/reference_netlist.txt; \
	test $$status -eq 0 || { echo "FAIL  planted lane rules: the synthesized netlist fails without a fault"; exit 1; }
	@status=0; \
	for entry in $(LANE_RULES_FAULTS); do \
	  fault=$${entry%%:*}; kind=$${entry##*:}; dir=$(BUILD)/faults/$$fault; \
	  case $$kind in replica) report='$(lane_rules_report_replica)' ;; *) report='$(lane_rules_report_gate)' ;; esac; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  patch -d $$dir -p1 --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/$$fault.patch > $$dir/patch.log 2>&1 \
	    || { echo "FAIL  planted fault $$fault: the patch does not apply, see $$dir/patch.log"; status=1; continue; }; \
	  caught=""; \
	  $(MAKE) --no-print-directory own-lane-rules-rtl LANE_RULES_RUNS='$(LANE_RULES_FAULT_RUNS)' \
	    LANE_RULES_ROOT=$$dir/ LANE_RULES_OUT=$$dir/rules_rtl > $$dir/rules_rtl.txt 2>&1 \
	    || { grep -qF "$$report" $$dir/rules_rtl/rtl_*.log && caught="RTL"; }; \
	  grep -h -m 2 -F "$$report" $$dir/rules_rtl/rtl_*.log | sed 's/^/      RTL: /'; \
	  $(MAKE) --no-print-directory lane-rules-fault-synth LANE_RULES_FAULT_DIR=$$dir > /dev/null \
	    || { echo "FAIL  planted fault $$fault: synthesis failed, see $$dir/synth/synth.log"; status=1; continue; }; \
	  $(MAKE) --no-print-directory own-lane-rules-netlist LANE_RULES_RUNS='$(LANE_RULES_FAULT_RUNS)' \
	    LANE_NETLIST=$$dir/synth/$(LANE).v LANE_RULES_OUT=$$dir/rules_netlist > $$dir/rules_netlist.txt 2>&1 \
	    || { grep -qF "$$report" $$dir/rules_netlist/netlist_*.log && caught="$$caught netlist"; }; \
	  grep -h -m 2 -F "$$report" $$dir/rules_netlist/netlist_*.log | sed 's/^/      netlist: /'; \
	  if [ "$$caught" = "RTL netlist" ]; then echo "PASS  planted fault $$fault: caught by the $$kind monitor on the RTL and the netlist"; \
	  else echo "FAIL  planted fault $$fault: caught on '$$caught' only, see $$dir/rules_rtl.txt and $$dir/rules_netlist.txt"; status=1; fi; \
	done; exit $$status

# The synthesized netlist of one planted copy
LANE_RULES_FAULT_DIR ?=
.PHONY: lane-rules-fault-synth
lane-rules-fault-synth:
	@test -n "$(LANE_RULES_FAULT_DIR)" || { echo "FAIL  give LANE_RULES_FAULT_DIR"; exit 1; }
	$(call synthesize,$(LANE),$(patsubst rtl/%,$(LANE_RULES_FAULT_DIR)/rtl/%,$(LANE_RTL)),$(LANE_SDC),$(LANE_RULES_FAULT_DIR)/synth)
