# ==========================================================================
# bench.mk: released top bench on the RTL of ECO 1
# ==========================================================================

ECO1_RELEASED_DIR    := $(ECO1_DIR)/released_bench
ECO1_RELEASED_EXPECT ?= eco/eco1/released_bench.txt
ECO1_RELEASED_MODELS := $(sort $(wildcard rtl/models/*.sv))

# Every run of the released design on the patched copy's RTL, with the
# locked bench and model. Each outcome, and the first error of each failed
# run, must match the expectation file.
.PHONY: eco1-released-bench
eco1-released-bench: $(ECO1_SRC)/applied
	MODELS='$(ECO1_RELEASED_MODELS)' \
	SIMULATE='$(call simulate,$(ECO1_RELEASED_DIR)/bench.f,sie_top_tb,1)' \
	  tclsh eco/eco1/released_bench.tcl designs/$(ECO1).json designs/$(TOP).json \
	  $(ECO1_RELEASED_EXPECT) $(ECO1_RELEASED_DIR)
