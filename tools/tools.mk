# ==========================================================================
# tools.mk: synthesis, layout, simulation and equivalence commands
# ==========================================================================

THREADS    ?= 8
VT_LIST    ?= LVT RVT SLVT
SYNTH_VT_LIST ?= LVT RVT
MACRO_LIST ?= build/kit/macros.txt
ASAP7_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# $(call synthesize,TOP,FILES,SDC,OUT): netlist OUT/TOP.v and OUT/cells.rpt;
# SYNTH_BLACKBOXES names modules kept as boxes, SYNTH_DONT_TOUCH cells kept
# as instantiated
SYNTH_SCRIPT = $(SYNTH) tools/synth.tcl
synthesize = mkdir -p $(4) && \
	SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_DONT_TOUCH='$(SYNTH_DONT_TOUCH)' \
	SYNTH_VT='$(SYNTH_VT_LIST)' MACRO_LIST=$(MACRO_LIST) THREADS=$(THREADS) \
	$(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG,DESIGN,RESULTS): one stage of OpenROAD commands.
# LAYOUT_SETTINGS holds the layout tool's own settings, which a stage may
# source.
LAYOUT_SETTINGS := tools/layout_settings.tcl
layout = mkdir -p $(dir $(2)) && \
	DESIGN=$(3) RESULTS=$(4) VT_LIST='$(VT_LIST)' MACRO_LIST=$(MACRO_LIST) \
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	$(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# $(call equivalence,TOP,RTL,NETLIST,DIR,CLOCKS,REMOVED_PORTS,CONSTANTS,HINTS)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below. The reference
# keeps every instantiated cell, as synthesis keeps the metal-ID ties.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
EQUIV_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(abspath $(shell awk 'NF == 3 {print $$3}' $(MACRO_LIST)))
EQUIV_WALL = 3600
equivalence = echo "equivalence: $(3) against the RTL of $(1) in $(4)" && \
	rm -rf $(4) && mkdir -p $(4)/in && \
	$(SYNTH) ref --top $(1) --all-boxes $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; } ; \
	cp $(3) $(4)/in/net.v && cp -r $(8) $(4)/in/stages && \
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(5))|" \
	    -e 's|@CONSTANTS@|$(7)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL)|' \
	    tools/equivalence.yaml.in > $(4)/job.yaml && \
	cd $$(realpath $(4)) && { $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -5 equivalence.log; exit $$status; }

# --------------------------------------------------------------------------
# Project checks: simulation within the thread budget
# --------------------------------------------------------------------------
# The simulator takes every core unless told otherwise.
SIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)
# $(call check_simulate,FILELIST,TOP,SEED): four states, registers from X
check_simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(SIM_THREADS) --timescale 1ns/1ps
# $(call check_simulate_netlist,FILELIST,TOP,SEED): the same with the
# cells' specify blocks off, for a netlist on the kit's cell models
check_simulate_netlist = $(call check_simulate,$(1),$(2),$(3)) -nospecify
