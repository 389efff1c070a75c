# ==========================================================================
# probe_answers.mk: no probe answer after its task's count
# ==========================================================================

# A monitor bound to every sie_lane instance follows each probe task at
# the lane's pins. It reports a count that leaves while answers are
# outstanding, and an answer with nothing outstanding or after its task's
# count. The lane bench and the top bench run with it on the RTL, and on
# LANE_NETLIST with the cell models from unknown states, the top's other
# parts staying RTL there. Every run must end with BENCH PASS, no report,
# every lane bound and at least one probe count answered.
PROBE_ANSWERS           ?= $(CHECKS)/probe_answers
PROBE_ANSWERS_LANE_RUNS ?= probe random reset
PROBE_ANSWERS_TOP_RUNS  ?= lists workload random core_reset
PROBE_ANSWERS_RTL_ROOT  ?=
PROBE_ANSWERS_MONITOR   := checks/sie_lane_probe_answers.sv checks/sie_lane_probe_answers_binds.sv
PROBE_ANSWERS_FAULT     := tests/faults/probe_finish_early.patch
PROBE_ANSWERS_FAULT_DIR := $(BUILD)/faults/$(basename $(notdir $(PROBE_ANSWERS_FAULT)))

# $(call probe_answer_runs,VIEW,BENCH,RUNS,SIMULATE,LANES): each run of
# the bench on the file list of VIEW, and a PASS or FAIL line each
probe_answer_runs = status=0; \
	for run in $(3); do \
	  log=$(PROBE_ANSWERS)/$(1)_$(2)_$$run.log; \
	  $(call $(4),$(PROBE_ANSWERS)/$(1)_$(2).f,sie_$(2)_tb,1) +period_ns=$(CORE_PERIOD_NS) +test=$$run \
	    > $$log 2>&1; simulated=$$?; \
	  tclsh checks/probe_answers_log.tcl $$log "$(1) $(2) $$run" $$simulated $(5) || status=1; \
	done; exit $$status

.PHONY: own-probe-answers-rtl own-probe-answers-netlist own-probe-answers-fault
own-probe-answers-rtl:
	@$(call check_inputs,tb/sie_lane_tb.f tb/sie_top_tb.f $(PROBE_ANSWERS_MONITOR))
	@mkdir -p $(PROBE_ANSWERS)
	@{ sed "s|^rtl/|$(PROBE_ANSWERS_RTL_ROOT)rtl/|" tb/sie_lane_tb.f; printf '%s\n' $(PROBE_ANSWERS_MONITOR); } \
	  > $(PROBE_ANSWERS)/rtl_lane.f
	@{ sed "s|^rtl/|$(PROBE_ANSWERS_RTL_ROOT)rtl/|" tb/sie_top_tb.f; printf '%s\n' $(PROBE_ANSWERS_MONITOR); } \
	  > $(PROBE_ANSWERS)/rtl_top.f
	@$(call check_inputs,$$(cat $(PROBE_ANSWERS)/rtl_lane.f $(PROBE_ANSWERS)/rtl_top.f))
	@status=0; \
	( $(call probe_answer_runs,rtl,lane,$(PROBE_ANSWERS_LANE_RUNS),check_simulate,1) ) || status=1; \
	( $(call probe_answer_runs,rtl,top,$(PROBE_ANSWERS_TOP_RUNS),check_simulate,$(words $(CHECKS_LANE_INSTANCES))) ) || status=1; \
	exit $$status

# The top's own cell and memory models give way to the kit's cell models
own-probe-answers-netlist: $(CHECKS_CELL_MODELS) $(filter $(LANE_NETLIST),$(CHECKS_PLACED_VIEWS))
	@$(call check_inputs,$(LANE_NETLIST) tb/sie_lane_tb.f tb/sie_top_tb.f $(PROBE_ANSWERS_MONITOR))
	@mkdir -p $(PROBE_ANSWERS)
	@{ printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST); \
	  grep -v '^rtl/' tb/sie_lane_tb.f; printf '%s\n' $(PROBE_ANSWERS_MONITOR); } > $(PROBE_ANSWERS)/netlist_lane.f
	@{ printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MEMORY_MODELS) $(LANE_NETLIST); \
	  grep -v -e '^rtl/lane/' -e '^rtl/models/' tb/sie_top_tb.f; printf '%s\n' $(PROBE_ANSWERS_MONITOR); } \
	  > $(PROBE_ANSWERS)/netlist_top.f
	@echo "lane netlist: $(LANE_NETLIST)"
	@status=0; \
	( $(call probe_answer_runs,netlist,lane,$(PROBE_ANSWERS_LANE_RUNS),check_simulate_netlist,1) ) || status=1; \
	( $(call probe_answer_runs,netlist,top,$(PROBE_ANSWERS_TOP_RUNS),check_simulate_netlist,$(words $(CHECKS_LANE_INSTANCES))) ) \
	  || status=1; \
	exit $$status

# The planted copy of rtl/ counts each request one edge late, so a task
# whose last request goes out with nothing else outstanding finishes one
# answer early. The check must pass on rtl/ first, then fail on the copy
# with a count that left while an answer was outstanding.
own-probe-answers-fault:
	@$(call check_inputs,$(PROBE_ANSWERS_FAULT))
	@rm -rf $(PROBE_ANSWERS_FAULT_DIR) && mkdir -p $(PROBE_ANSWERS_FAULT_DIR) && cp -r rtl $(PROBE_ANSWERS_FAULT_DIR)/
	@$(MAKE) --no-print-directory own-probe-answers-rtl PROBE_ANSWERS=$(PROBE_ANSWERS_FAULT_DIR)/reference \
	  > $(PROBE_ANSWERS_FAULT_DIR)/reference.txt 2>&1; status=$$?; sed 's/^/      /' $(PROBE_ANSWERS_FAULT_DIR)/reference.txt; \
	test $$status -eq 0 || { echo "FAIL  planted fault: the answer check fails without the fault"; exit 1; }
	@patch -d $(PROBE_ANSWERS_FAULT_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(PROBE_ANSWERS_FAULT) \
	  > $(PROBE_ANSWERS_FAULT_DIR)/patch.log 2>&1 \
	  || { echo "FAIL  planted fault: the patch does not apply, see $(PROBE_ANSWERS_FAULT_DIR)/patch.log"; exit 1; }
	@$(MAKE) --no-print-directory own-probe-answers-rtl PROBE_ANSWERS=$(PROBE_ANSWERS_FAULT_DIR)/planted \
	  PROBE_ANSWERS_RTL_ROOT=$(PROBE_ANSWERS_FAULT_DIR)/ > $(PROBE_ANSWERS_FAULT_DIR)/planted.txt 2>&1; status=$$?; \
	grep -v '^make' $(PROBE_ANSWERS_FAULT_DIR)/planted.txt | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .* reports, first .* gave its count with answers outstanding' \
	    $(PROBE_ANSWERS_FAULT_DIR)/planted.txt; then \
	  echo "PASS  planted fault: a probe count that leaves before its last answer is caught"; \
	else echo "FAIL  planted fault: the early probe count is not caught, see $(PROBE_ANSWERS_FAULT_DIR)/planted"; exit 1; fi
