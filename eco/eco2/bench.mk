# ==========================================================================
# bench.mk: revision B's top bench on the RTL of ECO 2
# ==========================================================================

ECO2_RELEASED_DIR    := $(ECO2_DIR)/released_bench
ECO2_RELEASED_EXPECT ?= eco/eco2/released_bench.txt
ECO2_RELEASED_MODELS := $(sort $(wildcard rtl/models/*.sv))

# Every run of revision B's design on the patched copy's RTL, with the
# locked bench and model. Each outcome, and the first error of each failed
# run, must match the expectation file.
.PHONY: eco2-released-bench
eco2-released-bench: $(ECO2_SRC)/applied
	MODELS='$(ECO2_RELEASED_MODELS)' \
	SIMULATE='$(call simulate,$(ECO2_RELEASED_DIR)/bench.f,sie_top_tb,1)' \
	  tclsh eco/eco2/released_bench.tcl designs/$(ECO2).json designs/$(TOP).json \
	  $(ECO2_RELEASED_EXPECT) $(ECO2_RELEASED_DIR)
