# ==========================================================================
# bench_periods.mk: the top bench at 1.0 ns against release 1.5's, and at
# the faster core period
# ==========================================================================

BENCH_PERIODS_DIR      := $(BUILD)/bench_periods
# release 1.5, tagged v1.5: its bench, model and ECO 2 bench patch
BENCH_RELEASED_COMMIT  := d111e4deabfd400aa535c67a24b357f4d868ef45
BENCH_RELEASED         := $(BENCH_PERIODS_DIR)/released
BENCH_FAST_PERIOD      := 0.909
BENCH_MODELS           := $(sort $(wildcard rtl/models/*.sv))
# the planted fault whose log the comparison must tell apart
BENCH_PERIODS_FAULT    := tests/faults/silent_writes.patch
BENCH_PERIODS_FAULT_RUN := test=config

BENCH_TB    := tb/sie_top_tb.sv
BENCH_MODEL := model/sie_engine_model_pkg.sv

# Release 1.5's top bench and model, read from its commit, and the same with
# release 1.5's ECO 2 bench patch applied. A missing commit stops make.
$(BENCH_RELEASED)/applied: FORCE
	rm -rf $(BENCH_RELEASED) && mkdir -p $(BENCH_RELEASED)/sie_top/tb $(BENCH_RELEASED)/sie_top/model
	git show $(BENCH_RELEASED_COMMIT):$(BENCH_TB) > $(BENCH_RELEASED)/sie_top/$(BENCH_TB)
	git show $(BENCH_RELEASED_COMMIT):$(BENCH_MODEL) > $(BENCH_RELEASED)/sie_top/$(BENCH_MODEL)
	cp -r $(BENCH_RELEASED)/sie_top $(BENCH_RELEASED)/sie_top_eco2
	git show $(BENCH_RELEASED_COMMIT):eco/eco2/bench.patch > $(BENCH_RELEASED)/eco2_bench.patch
	patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(BENCH_RELEASED)/sie_top_eco2 \
	  < $(BENCH_RELEASED)/eco2_bench.patch
	touch $@

bench_periods_run = MODELS='$(BENCH_MODELS)' \
	SIMULATE='$(call simulate,@LIST@,sie_top_tb,1)' FAST_PERIOD=$(BENCH_FAST_PERIOD) \
	RELEASED_MAP='$(2)' REVISED_MAP='$(3)' RUNS='$(4)' \
	tclsh tests/bench_periods/run.tcl designs/$(1).json $(BENCH_PERIODS_DIR)/$(5)

# Both configurations' bench lists: the top, and ECO 2's patched copy
.PHONY: bench-periods bench-periods-fault
bench-periods: $(BENCH_RELEASED)/applied $(ECO2_SRC)/applied
	$(call bench_periods_run,sie_top,\
	  $(BENCH_TB)=$(BENCH_RELEASED)/sie_top/$(BENCH_TB) $(BENCH_MODEL)=$(BENCH_RELEASED)/sie_top/$(BENCH_MODEL),,,sie_top)
	$(call bench_periods_run,sie_top_eco2,\
	  $(ECO2_SRC)/$(BENCH_TB)=$(BENCH_RELEASED)/sie_top_eco2/$(BENCH_TB) \
	  $(ECO2_SRC)/$(BENCH_MODEL)=$(BENCH_RELEASED)/sie_top_eco2/$(BENCH_MODEL),,,sie_top_eco2)

# The comparison must report a difference when this tree's bench runs on a
# planted fault's RTL and the released bench on the clean RTL
BENCH_FAULT_COPY := $(BENCH_PERIODS_DIR)/fault_src
BENCH_FAULT_FILES = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(BENCH_PERIODS_FAULT))
bench-periods-fault: $(BENCH_RELEASED)/applied
	rm -rf $(BENCH_FAULT_COPY) && mkdir -p $(BENCH_FAULT_COPY)
	for file in $(BENCH_FAULT_FILES); do mkdir -p $(BENCH_FAULT_COPY)/$$(dirname $$file) && \
	  cp $$file $(BENCH_FAULT_COPY)/$$file; done
	patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(BENCH_FAULT_COPY) < $(BENCH_PERIODS_FAULT)
	if $(call bench_periods_run,sie_top,\
	  $(BENCH_TB)=$(BENCH_RELEASED)/sie_top/$(BENCH_TB) $(BENCH_MODEL)=$(BENCH_RELEASED)/sie_top/$(BENCH_MODEL),\
	  $(foreach file,$(BENCH_FAULT_FILES),$(file)=$(BENCH_FAULT_COPY)/$(file)),$(BENCH_PERIODS_FAULT_RUN),fault) \
	  > $(BENCH_PERIODS_DIR)/fault.log 2>&1; then \
	  cat $(BENCH_PERIODS_DIR)/fault.log; echo "FAIL  bench periods fault: the comparison passed a planted fault"; exit 1; fi
	cat $(BENCH_PERIODS_DIR)/fault.log
	grep -q '^    $(BENCH_PERIODS_FAULT_RUN) at 1.0 ns differs at line' $(BENCH_PERIODS_DIR)/fault.log || \
	  { echo "FAIL  bench periods fault: no line difference reported"; exit 1; }
	@echo "PASS  bench periods fault: the comparison reports the planted fault's log as different"
