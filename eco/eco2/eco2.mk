# ==========================================================================
# eco2.mk: ECO 2 on revision B's top, patched copy and reference
# ==========================================================================

ECO2          := sie_top_eco2
ECO2_DIR      := $(BUILD)/$(ECO2)
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := eco/eco2/rtl.patch eco/eco2/bench.patch

# Files that the patches touch, as named in their headers
ECO2_TOUCHED  := $(sort $(foreach patch,$(ECO2_PATCHES),\
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO2_RTL      := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO2_TOUCHED)),$(ECO2_SRC)/$(file),$(file)))

# A planted fault of the configuration's list: ECO2_FAULT names one more
# patch, applied to the copy after the ECO's own
ECO2_FAULT ?=

# --------------------------------------------------------------------------
# Patched copy of the touched files
# --------------------------------------------------------------------------
# A patch that no longer applies exactly, without fuzz, stops the build.
$(ECO2_DIR)/stamps/source: $(ECO2_PATCHES) $(ECO2_TOUCHED) $(ECO2_FAULT) FORCE
	@mkdir -p $(dir $@) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(ECO2_FAULT)

$(ECO2_SRC)/applied: $(ECO2_DIR)/stamps/source
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	for file in $(ECO2_TOUCHED); do mkdir -p $(ECO2_SRC)/$$(dirname $$file) && cp $$file $(ECO2_SRC)/$$file; done
	for patch in $(ECO2_PATCHES) $(ECO2_FAULT); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

$(addprefix $(ECO2_SRC)/,$(ECO2_TOUCHED)): $(ECO2_SRC)/applied ;

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/applied

# --------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference for equivalence
# --------------------------------------------------------------------------
# The released top's script and settings, the metal-ID ties kept
$(ECO2_DIR)/stamps/synth: $(ECO2_SRC)/applied $(ECO2_RTL) $(TOP_SDC) tools/synth.tcl flow/common/cells.tcl \
	$(TOP_MACROS) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(VT_LIST) $(TOP_DONT_TOUCH)

$(ECO2_DIR)/synth/$(TOP).v: private MACRO_LIST = $(TOP_MACROS)
$(ECO2_DIR)/synth/$(TOP).v: private SYNTH_DONT_TOUCH = $(TOP_DONT_TOUCH)
$(ECO2_DIR)/synth/$(TOP).v: $(ECO2_DIR)/stamps/synth
	$(call synthesize,$(TOP),$(ECO2_RTL),$(TOP_SDC),$(ECO2_DIR)/synth)
	@cat $(ECO2_DIR)/synth/cells.rpt

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/synth/$(TOP).v

include eco/eco2/bench.mk

# --------------------------------------------------------------------------
# Function side of the ECO
# --------------------------------------------------------------------------
.PHONY: eco2-function
eco2-function: eco2-source eco2-synth eco2-released-bench

# The change on revision B's routed top
-include eco/eco2/layout.mk
-include eco/eco2/checks.mk
