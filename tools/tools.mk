# ==============================================================================
#  tools.mk  Synthesis, simulation and equivalence commands
# ==============================================================================

# Included by the Makefile, which sets BUILD, the levels and, for each
# level L, FILES_L (its RTL), BLACKBOXES_L, SYNTH_VIEWS_L (timing views of
# the black boxes) and SDC_L_func.

SYNTH         ?= gatesyn
EQUIV         ?= eqcheck
VERILATOR     ?= verilator
SYNTH_THREADS ?= 3

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

# Slow corner (SS, 0.63 V, 100 C) in the three flavours that synthesis may mix
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
KIT_LIBS_SS  := $(foreach flavour,RVT LVT SLVT,$(call kit_libs,$(flavour)))

# The macros have a typical view only, in ns and pF, so they go last.
MACRO_LIBS   := $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
                $(KIT_LIB_DIR)/fakeregfile_64x64.lib \
                $(KIT_LIB_DIR)/fakeram7_256x32.lib
SYNTH_LIBS   := $(KIT_LIBS_SS) $(MACRO_LIBS)

# The DFFHQx4, DFFLQx4 and DFFASRHQNx1 flops have no scan twin. The other
# patterns are the platform's own bar on the smallest cells and on scan
# flops, which are swapped in after the floorplan.
DONT_USE     := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
                *x1p*_ASAP7* *xp*_ASAP7* SDF*

# Simulation model of the clock gate cell, which the RTL instantiates
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ------------------------------------------------------------------------------
# Synthesis of one level
# ------------------------------------------------------------------------------

.SECONDEXPANSION:

# Cells whose inputs synthesis joined on one net are mapped to smaller
# cells afterwards (scripts/untie_inputs.py); the equivalence proofs take
# the netlist as rewritten.
$(BUILD)/%/synth.v: $$(FILES_$$*) $$(SDC_$$*_func) $$(SYNTH_VIEWS_$$*) tools/synth.tcl scripts/untie_inputs.py
	@mkdir -p $(@D)
	@echo "synthesis of $* (log in $(@D)/synth.log)"
	SYNTH_TOP=$* \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(FILES_$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_SDC=$(SDC_$*_func) \
	SYNTH_LIBS="$(SYNTH_LIBS) $(SYNTH_VIEWS_$*)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040\|FLOW-042" $(@D)/synth.log || true
	$(PYTHON) scripts/untie_inputs.py $@ $(foreach library,$(KIT_LIBS_SS),--lib $(library)) \
	  --dont-use "$(DONT_USE) ICG*" --report $(@D)/synth_untie.txt > $(@D)/untie.log 2>&1 \
	  || (cat $(@D)/untie.log; rm -f $@; exit 1)
	@sed -n 2p $(@D)/untie.log

# ------------------------------------------------------------------------------
# RTL checks
# ------------------------------------------------------------------------------

# Elaboration and the synthesis reader's rules for hand-written RTL, with
# the macros and the kit cells as black boxes
lint_rtl = $(SYNTH) lint --rules chip --top $(1) $(foreach box,$(2),--blackbox $(box)) \
           --ours macros/fakeregfile_128x64.v --ours macros/fakeregfile_64x64.v \
           --ours macros/fakeram7_256x32.v --ours tools/cell_stubs.v --empty-blackboxes $(3)

lint_sim = $(VERILATOR) --lint-only --timing -Wno-fatal --top-module $(1) $(2) tools/cell_stubs.v

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# $(1) top, $(2) sources, $(3) build folder
build_bench = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              --top-module $(1) --Mdir $(3) -o sim $(2) $(CELL_MODELS) > $(3)/build.log 2>&1 \
              || (tail -30 $(3)/build.log; exit 1)

# ------------------------------------------------------------------------------
# Equivalence of a netlist against the RTL
# ------------------------------------------------------------------------------

include tools/equiv.mk
