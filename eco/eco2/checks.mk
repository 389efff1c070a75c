# ==========================================================================
# checks.mk: own checks of ECO 2's top
# ==========================================================================

ECO2_SIGNOFF_RUN    ?= $(BUILD)/signoff/sie_top_eco2_full
ECO2_CHECKS         := $(BUILD)/checks_eco2
ECO2_FAULT_DIR      := $(ECO2_DIR)/faults
ECO2_SYNTH_NETLIST  := $(ECO2_DIR)/synth/$(TOP).v
ECO2_BENCH           = $(ECO2_SRC)/model/sie_engine_model_pkg.sv tb/sie_lane_monitor_pkg.sv \
	tb/sie_lane_probe_monitor.sv tb/sie_lane_task_checker.sv $(MONITOR_BINDS) $(ECO2_SRC)/tb/sie_top_tb.sv
ECO2_CHECK_SCRIPTS  := flow/top/check_floorplan.tcl flow/top/check_metal_id.tcl flow/top/metal_id.tcl \
	flow/common/spares.tcl flow/common/scan.tcl flow/top/fetch_pins_release_1_1.txt flow/lane/settings.tcl \
	$(TOP_FLOW)

# $(call eco2_floorplan,DATABASE,TABLE,LOG): the top's floorplan check with
# the patched copy's metal-ID value and a table of used spares
eco2_floorplan = ( export CHECK_INPUT=$(1) CHECK_SPARES_USED=$(2) CHECK_METAL_ID_RTL=$(ECO2_CONFIG_RTL) \
	  CHECK_SYNTH=$(ECO2_SYNTH_NETLIST) LANE_SPARE_DEF=$(LANE_DIR)/final.def; \
	$(call layout,flow/top/check_floorplan.tcl,$(3),$(TOP),$(ECO2_DIR)) ) > /dev/null

# $(call eco2_new_failures,REFERENCE,PLANTED): items that fail in the planted
# log and not in the reference
eco2_new_failures = for item in $$(sed -n 's/^\([a-z_]*\) *FAIL .*/\1/p' $(2) | sort -u); do \
	  grep -qE "^$$item +FAIL " $(1) || echo $$item; done

# --------------------------------------------------------------------------
# Floorplan of the ECO's final top
# --------------------------------------------------------------------------
# Read from the database, so that dont_touch is seen. The unused spares are
# held as revision B's, the used ones to eco/eco2/spares_used.csv, and the
# metal-ID ties to the patched copy's value.
$(ECO2_DIR)/check_final.rpt: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/check_final.rpt: $(ECO2_FINAL) $(ECO2_CONFIG_RTL) $(ECO2_SPARES) $(ECO2_SYNTH_NETLIST) \
	$(LANE_FINAL) $(ECO2_CHECK_SCRIPTS)
	@$(call check_inputs,$(LANE_DIR)/final.def $(TOP_MACROS))
	@$(call eco2_floorplan,$(ECO2_FINAL),$(ECO2_SPARES),$(ECO2_DIR)/logs/check_final.log); status=$$?; \
	grep -E '^[a-z_]+ +(PASS|FAIL) ' $(ECO2_DIR)/logs/check_final.log | grep -v '^chain ' | cut -c1-200; \
	failed=$$(sed -n 's/^check_floorplan: \([0-9]* failed\)$$/\1/p' $(ECO2_DIR)/logs/check_final.log); \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL  floorplan of ECO 2's final top: $${failed:-ended with status $$status}, see $(ECO2_DIR)/logs/check_final.log"; exit 1; fi
	cp $(ECO2_DIR)/logs/check_final.log $@

# The spare items alone, as the top's final stage is checked
$(ECO2_DIR)/spares_final.rpt: export SPARE_LEVEL = top
$(ECO2_DIR)/spares_final.rpt: export CHECK_INPUT = $(ECO2_FINAL)
$(ECO2_DIR)/spares_final.rpt: export CHECK_SPARES_USED = $(ECO2_SPARES)
$(ECO2_DIR)/spares_final.rpt: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/spares_final.rpt: $(ECO2_FINAL) $(ECO2_SPARES) flow/common/check_spares.tcl flow/common/spares.tcl
	$(call layout,flow/common/check_spares.tcl,$(ECO2_DIR)/logs/spares_final.log,$(TOP),$(ECO2_DIR))
	cp $(ECO2_DIR)/logs/spares_final.log $@
	@grep -E '^spare_[a-z]+ ' $@

# A report is written only when every item passed
.PHONY: eco2-check eco2-spares-final
eco2-check: $(ECO2_DIR)/check_final.rpt
	@echo "PASS  floorplan of ECO 2's final top: $$(grep -cE '^[a-z_]+ +PASS ' $<) items"

eco2-spares-final: $(ECO2_DIR)/spares_final.rpt
	@echo "PASS  spare items of ECO 2's final top: $$(grep -cE '^spare_[a-z]+ +PASS ' $<) items"

# --------------------------------------------------------------------------
# Planted fault: a used spare left out of the table
# --------------------------------------------------------------------------
# A copy of the table without one used spare's rows. That spare then counts
# as unused, and its connections, which differ from revision B's, must fail
# spare_ties by name. The table as committed must pass every spare item.
ECO2_UNLISTED_SPARE ?= spare_19_ao0
ECO2_UNLISTED_TABLE := $(ECO2_FAULT_DIR)/spares_unlisted.csv
ECO2_UNLISTED_REF   := $(ECO2_FAULT_DIR)/spares_reference.log
ECO2_UNLISTED_LOG   := $(ECO2_FAULT_DIR)/spares_unlisted.log

.PHONY: eco2-spares-fault
eco2-spares-fault: private override MACRO_LIST = $(TOP_MACROS)
eco2-spares-fault: $(ECO2_FINAL) $(ECO2_CONFIG_RTL) $(ECO2_SYNTH_NETLIST)
	@$(call check_inputs,$(ECO2_SPARES) $(LANE_DIR)/final.def $(TOP_MACROS))
	@mkdir -p $(ECO2_FAULT_DIR)
	@grep -v '^$(ECO2_UNLISTED_SPARE),' $(ECO2_SPARES) > $(ECO2_UNLISTED_TABLE); \
	rows=$$(( $$(wc -l < $(ECO2_SPARES)) - $$(wc -l < $(ECO2_UNLISTED_TABLE)) )); \
	if [ $$rows -eq 0 ]; then echo "FAIL  planted fault: $(ECO2_UNLISTED_SPARE) has no rows in $(ECO2_SPARES)"; exit 1; fi; \
	echo "planted: $$rows rows of $(ECO2_UNLISTED_SPARE) left out of $(ECO2_UNLISTED_TABLE)"; \
	$(call eco2_floorplan,$(ECO2_FINAL),$(ECO2_SPARES),$(ECO2_UNLISTED_REF)); \
	if grep -qE '^spare_[a-z]+ +FAIL ' $(ECO2_UNLISTED_REF) || ! grep -qE '^spare_used +PASS ' $(ECO2_UNLISTED_REF); then \
	  grep -E '^spare_[a-z]+ +FAIL ' $(ECO2_UNLISTED_REF) | cut -c1-200 | sed 's/^/      /'; \
	  echo "FAIL  planted fault: the spare items fail without the fault, see $(ECO2_UNLISTED_REF)"; exit 1; fi; \
	$(call eco2_floorplan,$(ECO2_FINAL),$(ECO2_UNLISTED_TABLE),$(ECO2_UNLISTED_LOG)); status=$$?; \
	items=$$($(call eco2_new_failures,$(ECO2_UNLISTED_REF),$(ECO2_UNLISTED_LOG)) | paste -sd ' '); \
	for item in $$items; do grep -E "^$$item +FAIL " $(ECO2_UNLISTED_LOG) | cut -c1-200 | sed 's/^/      /'; done; \
	if [ $$status -ne 0 ] && grep -E '^spare_ties +FAIL ' $(ECO2_UNLISTED_LOG) | grep -qF ' $(ECO2_UNLISTED_SPARE)/'; then \
	  echo "PASS  planted fault: $(ECO2_UNLISTED_SPARE) left out of the table is caught by $$items"; \
	else echo "FAIL  planted fault: $(ECO2_UNLISTED_SPARE) left out of the table is not caught by spare_ties, see $(ECO2_UNLISTED_LOG)"; exit 1; fi

# --------------------------------------------------------------------------
# Planted fault: a metal-ID bit left on its revision B tie
# --------------------------------------------------------------------------
# Bit 1 or 2 of a copy of the ECO's database goes back to the tie that it
# had at 0x03, and metal_id_value must fail on that bit against the patched
# copy's value. The ECO's own database must pass that item first.
ECO2_FAULT_BIT      ?= 1
ECO2_OLD_TIE_DB     := $(ECO2_FAULT_DIR)/metal_id_old_tie.odb
ECO2_OLD_TIE_REF    := $(ECO2_FAULT_DIR)/metal_id_reference.log
ECO2_OLD_TIE_LOG    := $(ECO2_FAULT_DIR)/metal_id_old_tie.log

.PHONY: eco2-metal-id-fault
eco2-metal-id-fault: private override MACRO_LIST = $(TOP_MACROS)
eco2-metal-id-fault: $(ECO2_FINAL) $(ECO2_CONFIG_RTL) $(ECO2_SYNTH_NETLIST)
	@$(call check_inputs,$(ECO2_SPARES) $(LANE_DIR)/final.def $(TOP_MACROS) tests/faults/eco2_metal_id_old_tie.tcl)
	@mkdir -p $(ECO2_FAULT_DIR)
	@( export PLANT_INPUT=$(ECO2_FINAL) PLANT_OUTPUT=$(ECO2_OLD_TIE_DB) FAULT_BIT=$(ECO2_FAULT_BIT); \
	  $(call layout,tests/faults/eco2_metal_id_old_tie.tcl,$(ECO2_FAULT_DIR)/metal_id_plant.log,$(TOP),$(ECO2_DIR)) ) > /dev/null \
	  || { echo "FAIL  planted fault: not planted, see $(ECO2_FAULT_DIR)/metal_id_plant.log"; exit 1; }
	@grep '^planted' $(ECO2_FAULT_DIR)/metal_id_plant.log
	@$(call eco2_floorplan,$(ECO2_FINAL),$(ECO2_SPARES),$(ECO2_OLD_TIE_REF)); \
	if ! grep -qE '^metal_id_value +PASS ' $(ECO2_OLD_TIE_REF); then \
	  grep -E '^metal_id_value ' $(ECO2_OLD_TIE_REF) | sed 's/^/      /'; \
	  echo "FAIL  planted fault: metal_id_value fails without the fault, see $(ECO2_OLD_TIE_REF)"; exit 1; fi; \
	$(call eco2_floorplan,$(ECO2_OLD_TIE_DB),$(ECO2_SPARES),$(ECO2_OLD_TIE_LOG)); status=$$?; \
	items=$$($(call eco2_new_failures,$(ECO2_OLD_TIE_REF),$(ECO2_OLD_TIE_LOG)) | paste -sd ' '); \
	for item in $$items; do grep -E "^$$item +FAIL " $(ECO2_OLD_TIE_LOG) | cut -c1-200 | sed 's/^/      /'; done; \
	if [ $$status -ne 0 ] && grep -E '^metal_id_value +FAIL ' $(ECO2_OLD_TIE_LOG) | grep -qF 'bit $(ECO2_FAULT_BIT) on the'; then \
	  echo "PASS  planted fault: bit $(ECO2_FAULT_BIT) on its revision B tie is caught by $$items"; \
	else echo "FAIL  planted fault: bit $(ECO2_FAULT_BIT) on its revision B tie is not caught by metal_id_value, see $(ECO2_OLD_TIE_LOG)"; exit 1; fi

# --------------------------------------------------------------------------
# Every own check on the ECO's top
# --------------------------------------------------------------------------
# The project's own checks again, with the netlist and SPEF of the ECO's
# sign-off run, its final DEF, its patched RTL and its bench and model in
# the lane monitors' runs, in a checks folder of its own. The lane is
# revision B's, so its inputs stay as they are. Then the ECO's floorplan,
# its planted faults, its table of used spares, its route check and the
# released bench on its RTL.
ECO2_OWN_CHECKS := eco2-check eco2-spares-final eco2-spares-fault eco2-metal-id-fault eco2-spares-table \
	eco2-route-check-fault eco2-released-bench

.PHONY: own-checks-eco2
own-checks-eco2: $(ECO2_SRC)/applied $(ECO2_SYNTH_NETLIST)
	@failed=""; \
	$(MAKE) --no-print-directory own-checks CHECKS_STAGE=final CHECKS=$(ECO2_CHECKS) \
	  TOP_SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN) TOP_LAYOUT=$(ECO2_DIR)/final.def BUMP_CONFIG=signoff/$(ECO2).toml \
	  XCHECK_TOP_RTL='$(sort $(LANE_RTL) $(ECO2_RTL))' MONITOR_RTL='$(sort $(LANE_RTL) $(ECO2_RTL))' \
	  MONITOR_SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) MONITOR_BENCH='$(ECO2_BENCH)' || failed=" own-checks"; \
	for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS ECO2 FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS ECO2 PASS"
