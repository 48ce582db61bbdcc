# ==============================================================================
#  checks.mk  Reset, scan, flat timing and clock skew checks
# ==============================================================================

# Included by the Makefile after tools.mk and layout.mk, whose BUILD, PYTHON,
# PNR, CELL_MODELS, MACRO_MODELS and FILES_mlse_slice it reads where they are
# set; it also runs alone (make -f Makefile -f tools/checks.mk TARGET). The
# timing checks read the hand-off's netlists and SPEF, which handoff.mk makes.
#
# Each check's last line is its verdict; every failure, a missing input or
# tool, a crash or a time-out included, exits non-zero.

BUILD          ?= build
PYTHON         ?= python3
PNR            ?= laypnr
POPPY          ?= poppy
YOSYS          ?= yosys
VERILATOR      ?= verilator
CHECK_THREADS  ?= 3
CHECK_TIMEOUT  ?= 1800
REVISION       ?= A
CHECK_GRADE    ?= 1000mhz
revision_tag   := $(if $(filter A,$(REVISION)),,-$(REVISION))
CHECKS_DIR     ?= $(BUILD)/checks$(revision_tag)

# Where the layout flow writes each level's stages (BUILD/LEVEL/STAGE.v)
LAYOUT_BUILD   ?= $(if $(filter A,$(REVISION)),$(BUILD),$(BUILD)/rev$(REVISION))

CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR  := $(CHECK_PLATFORM)/lib/NLDM
CHECK_ICG_MODEL ?= $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_MACROS   ?= $(or $(MACRO_MODELS),macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v macros/fakeram7_256x32.v)

.PHONY: reset-check reset-check-bad scan-shift scan-shift-all scan-shift-bad flat-timing \
        clock-skew clock-skew-bad check-tools

# Every tool that the checks call must be there
check-tools:
	@for tool in $(POPPY) $(YOSYS) $(PNR) $(PYTHON) timeout patch; do \
	  command -v $$tool > /dev/null || { echo "checks: $$tool is not installed"; exit 1; }; done

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# The slice's RTL: design.json's list where there is one, else rtl/ with the
# package first
RESET_CHECK_RTL   ?= $(or $(FILES_mlse_slice),rtl/mlse_pkg.sv $(filter-out rtl/mlse_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RESET_CHECK_BENCH := tb/mlse_reset_check_tb.sv
RESET_CHECK_TOP   := mlse_reset_check_tb
RESET_CHECK_SEED  ?= 1
RESET_CHECK_CYCLES ?= 400
RESET_CHECK_BUG   := tests/cases/reset_check_bad.patch

# Routed netlists in place of the RTL: the top's first, then the partitions'
# (mlse_window, mlse_group). Left empty, the check runs on the RTL.
RESET_CHECK_NETLISTS ?=
reset_check_netlists := $(strip $(RESET_CHECK_NETLISTS))
RESET_CHECK_DIR      ?= $(CHECKS_DIR)/reset_check$(if $(reset_check_netlists),_netlist)

# The netlist bad case ties off the reset of the register behind this output.
# axi_rst_n is active low, so its pins are tied to their released value.
RESET_CHECK_CUT_OUTPUT   := s_axi_bvalid
RESET_CHECK_CUT_RESET    := axi_rst_n
RESET_CHECK_CUT_RELEASED := 1

# CHECK_CELL_MODELS below, named by its path because a prerequisite is
# expanded as the rule is read
reset_check_cells := $(CHECKS_DIR)/cells/liberty_cells.v

# $(1) folder, $(2) extra judge options.
# Poppy runs four-state. The RTL's own concurrent assertions are left out
# (--no-assert): in four states their 'disable iff (reset)' does not hold
# while the reset is still unknown in the first cycles, which is not what
# this check judges.
define reset_check_sim
	@command -v $(POPPY) > /dev/null || { echo "reset-check: $(POPPY) is not installed"; exit 1; }
	status=0; timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(RESET_CHECK_TOP) \
	  --seed $(RESET_CHECK_SEED) --threads $(CHECK_THREADS) --no-assert +cycles=$(RESET_CHECK_CYCLES) \
	  > $(1)/sim.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/reset_check.py judge --log $(1)/sim.log --status $$status $(2)
endef

# RTL: $(1) folder, $(2) root of a patched copy or empty, $(3) extra judge options
define reset_check_run
	@mkdir -p $(1)
	$(PYTHON) scripts/reset_check.py files --rtl $(RESET_CHECK_RTL) \
	  --models $(CHECK_MACROS) $(CHECK_ICG_MODEL) --bench $(RESET_CHECK_BENCH) \
	  $(if $(2),--root $(2)) --out $(1)/files.f
	$(call reset_check_sim,$(1),$(3))
endef

# Netlists: $(1) folder, $(2) netlists, $(3) extra judge options. The cell
# models are those of the scan shift check, with its clock gate and physical
# cells (support_cells.v), and the bench is the RTL's, whose scan_en and
# test_mode stay low.
define reset_check_netlist_run
	@mkdir -p $(1)
	$(PYTHON) scripts/reset_check.py netlist-files --netlists $(2) \
	  --models $(CHECK_CELL_MODELS) $(CHECK_MACROS) --bench $(RESET_CHECK_BENCH) --out $(1)/files.f
	$(call reset_check_sim,$(1),$(3))
endef

# No control output of the slice is unknown once reset has acted
reset-check: $(if $(reset_check_netlists),$(reset_check_cells))
	$(if $(reset_check_netlists),$(call reset_check_netlist_run,$(RESET_CHECK_DIR),$(reset_check_netlists),),$(call reset_check_run,$(RESET_CHECK_DIR),,))

# The same check on a copy of the RTL with a planted bug: must fail
reset-check-bad:
	@rm -rf $(CHECKS_DIR)/reset_check_bad && mkdir -p $(CHECKS_DIR)/reset_check_bad/copy
	cp -r rtl $(CHECKS_DIR)/reset_check_bad/copy/rtl
	head -1 $(RESET_CHECK_BUG)
	patch -p1 -d $(CHECKS_DIR)/reset_check_bad/copy < $(RESET_CHECK_BUG)
	$(call reset_check_run,$(CHECKS_DIR)/reset_check_bad,$(CHECKS_DIR)/reset_check_bad/copy,--expect-unknown s_axi_bvalid)

# The netlist check on a copy of the top netlist whose register behind
# RESET_CHECK_CUT_OUTPUT has lost its reset: must fail on that output
.PHONY: reset-check-netlist-bad
reset_check_bad_dir := $(if $(reset_check_netlists),$(RESET_CHECK_DIR)_bad,$(CHECKS_DIR)/reset_check_netlist_bad)

reset-check-netlist-bad: $(if $(reset_check_netlists),$(reset_check_cells))
	@test -n "$(reset_check_netlists)" || { echo "reset-check-netlist-bad: give RESET_CHECK_NETLISTS, the top's netlist first"; exit 1; }
	@rm -rf $(reset_check_bad_dir) && mkdir -p $(reset_check_bad_dir)
	$(PYTHON) scripts/reset_check.py cut-reset --netlist $(firstword $(reset_check_netlists)) \
	  --models $(CHECK_CELL_MODELS) --output $(RESET_CHECK_CUT_OUTPUT) --reset $(RESET_CHECK_CUT_RESET) \
	  --released $(RESET_CHECK_CUT_RELEASED) --out $(reset_check_bad_dir)/mlse_slice_cut.v
	$(call reset_check_netlist_run,$(reset_check_bad_dir),$(reset_check_bad_dir)/mlse_slice_cut.v \
	  $(wordlist 2,$(words $(reset_check_netlists)),$(reset_check_netlists)),--expect-unknown $(RESET_CHECK_CUT_OUTPUT))

# ------------------------------------------------------------------------------
# Cell models for gate-level simulation
# ------------------------------------------------------------------------------

# Functional models of every kit cell in the three flavours, from Liberty
# (read_liberty without -lib). It leaves the clock gate out: scan_shift.py
# writes that model, and empty ones for the physical cells.
CHECK_MODEL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/liberty_cells.v

$(CHECK_CELL_MODELS): tools/checks.mk
	@mkdir -p $(@D)
	@for lib in $(CHECK_MODEL_LIBS); do test -f $$lib || { echo "checks: missing $$lib"; exit 1; }; done
	timeout $(CHECK_TIMEOUT) $(YOSYS) -q -l $(@D)/yosys.log \
	  -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CHECK_MODEL_LIBS); write_verilog -noattr $@.tmp" \
	  || { tail -20 $(@D)/yosys.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# The same check on the routed netlists of one outline, with its bad case
.PHONY: reset-check-netlist
reset_routed_netlists := $(foreach level,mlse_slice mlse_window mlse_group,$(LAYOUT_BUILD)/$(level)/final.v)

reset-check-netlist: $(reset_routed_netlists)
	$(MAKE) --no-print-directory REVISION=$(REVISION) reset-check RESET_CHECK_NETLISTS="$^"
	$(MAKE) --no-print-directory REVISION=$(REVISION) reset-check-netlist-bad RESET_CHECK_NETLISTS="$^"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The stitched netlist of a level: its latest stage, or SCAN_NETLISTS
SCAN_STAGES     ?= final route cts placed
SCAN_MAX_LENGTH ?= 600
SCAN_PERIOD_NS  ?= 10
SCAN_SIM        ?= poppy
scan_stage_netlist = $(firstword $(foreach stage,$(SCAN_STAGES),$(wildcard $(LAYOUT_BUILD)/$(1)/$(stage).v)))
scan_partitions_mlse_slice := mlse_group mlse_window
scan_level_netlists = $(foreach level,$(1) $(scan_partitions_$(1)),\
  $(or $(call scan_stage_netlist,$(level)),MISSING:$(LAYOUT_BUILD)/$(level)/{$(subst $() ,$(comma),$(SCAN_STAGES))}.v))
comma := ,

# The simulator's command in the bench's folder $(1), on the netlists $(2)
scan_sim_poppy = cd $(1) && timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) \
  --top scan_shift_tb --seed 1 scan_shift_tb.v $(abspath $(2) $(CHECK_CELL_MODELS) $(CHECK_MACROS)) \
  support_cells.v > sim.log 2>&1
scan_sim_verilator = cd $(1) && timeout $(CHECK_TIMEOUT) $(VERILATOR) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
  --top-module scan_shift_tb --Mdir obj -o sim scan_shift_tb.v \
  $(abspath $(2) $(CHECK_CELL_MODELS) $(CHECK_MACROS)) support_cells.v > build.log 2>&1 \
  && timeout $(CHECK_TIMEOUT) ./obj/sim > sim.log 2>&1

# $(1) level or case name, $(2) top module, $(3) netlists, $(4) folder,
# $(5) the longest chain allowed: one shell command
scan_shift_cmd = { case "$(3)" in *MISSING:*) echo "scan-shift: no stitched netlist: $(filter MISSING:%,$(3))"; \
  echo "SCAN SHIFT FAIL"; exit 1;; esac; } && \
  rm -rf $(4) && mkdir -p $(4) && \
  $(PYTHON) scripts/scan_shift.py prepare --level $(1) --top $(2) --netlist $(3) \
    --models $(CHECK_CELL_MODELS) $(CHECK_MACROS) --out $(4) --max-length $(5) --period-ns $(SCAN_PERIOD_NS) && \
  { status=0; ( $(call scan_sim_$(SCAN_SIM),$(4),$(3)) ) || status=$$?; \
    $(PYTHON) scripts/scan_shift.py judge --out $(4) --log $(4)/sim.log --sim-status $$status; }

# Trace and shift every chain of LEVEL, the slice with its partitions
scan-shift: $(CHECK_CELL_MODELS)
	@case "$(LEVEL)" in mlse_group|mlse_window|mlse_slice) ;; \
	  *) echo "scan-shift: give LEVEL=mlse_group, mlse_window or mlse_slice"; exit 1;; esac
	@echo "scan-shift: $(LEVEL) (bench and logs in $(CHECKS_DIR)/scan_shift/$(LEVEL))"
	@$(call scan_shift_cmd,$(LEVEL),$(LEVEL),$(call scan_level_netlists,$(LEVEL)),$(CHECKS_DIR)/scan_shift/$(LEVEL),$(SCAN_MAX_LENGTH))

scan-shift-all: $(CHECK_CELL_MODELS)
	$(foreach level,mlse_group mlse_window mlse_slice,@echo "scan-shift: $(level) (bench and logs in $(CHECKS_DIR)/scan_shift/$(level))"$(newline)@$(call scan_shift_cmd,$(level),$(level),$(call scan_level_netlists,$(level)),$(CHECKS_DIR)/scan_shift/$(level),$(SCAN_MAX_LENGTH))$(newline))

# The cases: a good netlist, which must pass, also with a tied spare flop
# beside it; a broken chain, a chain that mixes clk and axi_clk flops and a
# flop named like a spare that holds data, each of which must fail and name
# its fault; and the good netlist against a limit of 3 flops a chain.
SCAN_CASES := $(CHECKS_DIR)/scan_cases
expect_scan_fault = { echo "scan-shift-bad: $(1) was not caught"; exit 1; }

scan-shift-bad: $(CHECK_CELL_MODELS)
	@rm -rf $(SCAN_CASES) && mkdir -p $(SCAN_CASES)
	@echo "scan-shift-bad: the good case"
	@$(call scan_shift_cmd,scan_chain_good,scan_case,tests/cases/scan_chain_good.v,$(SCAN_CASES)/good,$(SCAN_MAX_LENGTH))
	@echo "scan-shift-bad: the broken case (log in $(SCAN_CASES)/broken.log)"
	@! ( $(call scan_shift_cmd,scan_chain_broken,scan_case,tests/cases/scan_chain_broken.v,$(SCAN_CASES)/broken,$(SCAN_MAX_LENGTH)) ) \
	  > $(SCAN_CASES)/broken.log 2>&1 || $(call expect_scan_fault,the broken chain)
	@grep "chain 0: broken after" $(SCAN_CASES)/broken.log || $(call expect_scan_fault,the break in the netlist)
	@grep "chain 0: scan_out shows the pattern at no length" $(SCAN_CASES)/broken.log \
	  || $(call expect_scan_fault,the break in simulation)
	@echo "scan-shift-bad: the mixed case (log in $(SCAN_CASES)/mixed.log)"
	@! ( $(call scan_shift_cmd,scan_chain_mixed,scan_case,tests/cases/scan_chain_mixed.v,$(SCAN_CASES)/mixed,$(SCAN_MAX_LENGTH)) ) \
	  > $(SCAN_CASES)/mixed.log 2>&1 || $(call expect_scan_fault,the chain of two clocks)
	@grep "chain 1: mixes clocks axi_clk, clk" $(SCAN_CASES)/mixed.log || $(call expect_scan_fault,the mixed clocks)
	@echo "scan-shift-bad: the long case (log in $(SCAN_CASES)/long.log)"
	@! ( $(call scan_shift_cmd,scan_chain_long,scan_case,tests/cases/scan_chain_good.v,$(SCAN_CASES)/long,3) ) \
	  > $(SCAN_CASES)/long.log 2>&1 || $(call expect_scan_fault,the chain over the limit)
	@grep "chain 0: 4 flops, over the limit of 3" $(SCAN_CASES)/long.log || $(call expect_scan_fault,the length limit)
	@echo "scan-shift-bad: the spare case (log in $(SCAN_CASES)/spare.log)"
	@( $(call scan_shift_cmd,scan_chain_spare,scan_case,tests/cases/scan_chain_spare.v,$(SCAN_CASES)/spare,$(SCAN_MAX_LENGTH)) ) \
	  > $(SCAN_CASES)/spare.log 2>&1 || { tail -5 $(SCAN_CASES)/spare.log; $(call expect_scan_fault,the tied spare flop passing); }
	@echo "scan-shift-bad: the false spare case (log in $(SCAN_CASES)/false_spare.log)"
	@! ( $(call scan_shift_cmd,scan_chain_false_spare,scan_case,tests/cases/scan_chain_false_spare.v,$(SCAN_CASES)/false_spare,$(SCAN_MAX_LENGTH)) ) \
	  > $(SCAN_CASES)/false_spare.log 2>&1 || $(call expect_scan_fault,the spare flop that holds data)
	@grep "1 scan flops on no chain, first spare_0_flop" $(SCAN_CASES)/false_spare.log \
	  || $(call expect_scan_fault,the flop off the chains)
	@for case in broken mixed long false_spare; do echo "--- $$case:"; grep "^scan-shift: \|SCAN SHIFT" $(SCAN_CASES)/$$case.log; done
	@echo "scan-shift-bad: the good and spare cases pass; the broken chain, the mixed clocks, the long chain and the false spare fail"

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Setup at SS and hold at SS and FF, in func and shift modes, on the whole
# hierarchy, at the speed grade CHECK_GRADE. A level whose layout is final
# is timed on the hand-off's netlist and SPEF, which make brings up to
# date first.
FLAT_DIR     := $(CHECKS_DIR)/flat_timing_$(CHECK_GRADE)
FLAT_STAGES  ?= final routed cts placed
HANDOFF_DIR  ?= $(BUILD)/handoff$(revision_tag)
FLAT_LEVELS  := mlse_slice mlse_group mlse_window
flat_handoff := $(foreach level,$(FLAT_LEVELS),$(if $(wildcard $(LAYOUT_BUILD)/$(level)/final.odb),\
  $(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).spef))

flat_session = echo "flat-timing: $(2) (log in $(FLAT_DIR)/$(2).log)"; SPEED_GRADE=$(CHECK_GRADE) \
  FLAT_BUILD=$(LAYOUT_BUILD) FLAT_OUT=$(FLAT_DIR) \
  FLAT_STAGES="$(FLAT_STAGES)" FLAT_HANDOFF=$(HANDOFF_DIR) FLAT_THREADS=$(CHECK_THREADS) $(1) \
  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/flat_timing.tcl \
  > $(FLAT_DIR)/$(2).log 2>&1 || { tail -30 $(FLAT_DIR)/$(2).log; \
  grep -q "^FLAT TIMING FAIL" $(FLAT_DIR)/$(2).log || echo "FLAT TIMING FAIL"; exit 1; }

flat-timing: $(flat_handoff)
	@command -v $(PNR) > /dev/null || { echo "flat-timing: $(PNR) is not installed"; exit 1; }
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(call flat_session,FLAT_TASK=plan,plan)
	@grep "^flat-timing:" $(FLAT_DIR)/plan.log
	$(foreach level,$(FLAT_LEVELS),@$(call flat_session,FLAT_TASK=estimate FLAT_LEVEL=$(level),estimate_$(level))$(newline))
	$(foreach mode,func shift,$(foreach corner,ss ff,@$(call flat_session,FLAT_TASK=time FLAT_MODE=$(mode) FLAT_CORNER=$(corner),$(mode)_$(corner))$(newline)))
	@SPEED_GRADE=$(CHECK_GRADE) FLAT_TASK=summary FLAT_BUILD=$(LAYOUT_BUILD) FLAT_OUT=$(FLAT_DIR) timeout $(CHECK_TIMEOUT) \
	  $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/summary.log 2>&1; status=$$?; \
	  sed -n '/^Flat timing of/,$$p' $(FLAT_DIR)/summary.log; \
	  grep -q "^FLAT TIMING" $(FLAT_DIR)/summary.log || { tail -20 $(FLAT_DIR)/summary.log; echo "FLAT TIMING FAIL"; }; \
	  exit $$status

# Constraints that do not source the port budget helper, whose reference
# register the flat session replaces: the functional session at SS must
# fail and say so
FLAT_CASE := $(CHECKS_DIR)/flat_timing_case

.PHONY: flat-timing-case
flat-timing-case: $(flat_handoff)
	@rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)
	@SPEED_GRADE=$(CHECK_GRADE) FLAT_TASK=plan FLAT_BUILD=$(LAYOUT_BUILD) FLAT_OUT=$(FLAT_CASE) FLAT_STAGES="$(FLAT_STAGES)" \
	  FLAT_HANDOFF=$(HANDOFF_DIR) timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_CASE)/plan.log 2>&1 \
	  || { tail -20 $(FLAT_CASE)/plan.log; exit 1; }
	@! SPEED_GRADE=$(CHECK_GRADE) FLAT_TASK=time FLAT_MODE=func FLAT_CORNER=ss FLAT_BUILD=$(LAYOUT_BUILD) \
	  FLAT_OUT=$(FLAT_CASE) FLAT_HANDOFF=$(HANDOFF_DIR) FLAT_SDC_DIR=tests/cases/flat_sdc_bad FLAT_THREADS=$(CHECK_THREADS) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_CASE)/func_ss.log 2>&1 \
	  || { echo "flat-timing-case: constraints without the helper were not refused"; exit 1; }
	@grep "expected one line that sources the port budget helper" $(FLAT_CASE)/func_ss.log \
	  || { echo "flat-timing-case: the failure does not name its cause"; tail -5 $(FLAT_CASE)/func_ss.log; exit 1; }
	@echo "flat-timing-case: constraints without the helper fail"

# ------------------------------------------------------------------------------
# Clock skew across the levels
# ------------------------------------------------------------------------------

# Insertion delay of clk and axi_clk at the registers of each level, on the
# flat hand-off at the sign-off corners, and the skew of each partition's
# registers against the top's, under the constraints of CHECK_GRADE. An
# empty SKEW_BOUND_PS derives the bound from their clk period.
SKEW_DIR      := $(CHECKS_DIR)/clock_skew_$(CHECK_GRADE)
SKEW_CORNERS  ?= ss tt ff
SKEW_BOUND_PS ?=
skew_inputs   := $(foreach level,$(FLAT_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).spef)

# One session: $(1) variables, $(2) folder, $(3) log name
skew_session = SPEED_GRADE=$(CHECK_GRADE) SKEW_HANDOFF=$(HANDOFF_DIR) SKEW_OUT=$(2) SKEW_CORNERS="$(SKEW_CORNERS)" \
  SKEW_BOUND_PS=$(SKEW_BOUND_PS) SKEW_THREADS=$(CHECK_THREADS) $(1) \
  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/clock_skew.tcl > $(2)/$(3).log 2>&1

skew_measure = $(call skew_session,SKEW_TASK=measure SKEW_CORNER=$(1),$(SKEW_DIR),$(1)) || { tail -20 $(SKEW_DIR)/$(1).log; exit 1; }

# $(1) folder: the summary's tables and verdict, or the log's tail
skew_verdict = if grep -q "^Clock insertion" $(1)/summary.log; then sed -n '/^Clock insertion/,$$p' $(1)/summary.log; \
  else tail -20 $(1)/summary.log; grep -q "^CLOCK SKEW" $(1)/summary.log || echo "CLOCK SKEW FAIL"; fi

clock-skew: $(skew_inputs)
	@command -v $(PNR) > /dev/null || { echo "clock-skew: $(PNR) is not installed"; exit 1; }
	@rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	$(foreach corner,$(SKEW_CORNERS),@echo "clock-skew: $(corner) (log in $(SKEW_DIR)/$(corner).log)"$(newline)@$(call skew_measure,$(corner))$(newline))
	@status=0; $(call skew_session,SKEW_TASK=summary,$(SKEW_DIR),summary) || status=$$?; \
	  $(call skew_verdict,$(SKEW_DIR)); exit $$status

# Two bad inputs, each of which must fail and name its fault: the skew
# measured at SS against a bound of 1 ps, and a hand-off whose window former
# has no SPEF
SKEW_BAD := $(CHECKS_DIR)/clock_skew_bad
expect_skew_fault = { echo "clock-skew-bad: $(1) was not caught"; exit 1; }

clock-skew-bad: $(skew_inputs)
	@rm -rf $(SKEW_BAD) && mkdir -p $(SKEW_BAD)/bound $(SKEW_BAD)/missing
	@echo "clock-skew-bad: a bound of 1 ps (logs in $(SKEW_BAD)/bound)"
	@$(call skew_session,SKEW_TASK=measure SKEW_CORNER=ss,$(SKEW_BAD)/bound,ss) \
	  || { tail -20 $(SKEW_BAD)/bound/ss.log; exit 1; }
	@! $(call skew_session,SKEW_TASK=summary SKEW_CORNERS=ss SKEW_BOUND_PS=1,$(SKEW_BAD)/bound,summary) \
	  || $(call expect_skew_fault,the skew over the bound)
	@grep "beyond the bound of 1 ps" $(SKEW_BAD)/bound/summary.log || $(call expect_skew_fault,the skew of each partition)
	@echo "clock-skew-bad: no SPEF of the window former (log in $(SKEW_BAD)/missing)"
	@for level in $(FLAT_LEVELS); do mkdir -p $(SKEW_BAD)/missing/handoff/$$level; \
	  ln -s $(abspath $(HANDOFF_DIR))/$$level/$$level.v $(SKEW_BAD)/missing/handoff/$$level/; done
	@for level in mlse_slice mlse_group; do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$level/$$level.spef $(SKEW_BAD)/missing/handoff/$$level/; done
	@! $(call skew_session,SKEW_TASK=measure SKEW_CORNER=ss SKEW_HANDOFF=$(SKEW_BAD)/missing/handoff,$(SKEW_BAD)/missing,ss) \
	  || $(call expect_skew_fault,the missing SPEF)
	@grep "missing SPEF of mlse_window" $(SKEW_BAD)/missing/ss.log || $(call expect_skew_fault,the name of the missing file)
	@grep -h "^CLOCK SKEW" $(SKEW_BAD)/bound/summary.log $(SKEW_BAD)/missing/ss.log
	@echo "clock-skew-bad: the 1 ps bound and the missing SPEF both fail"

# A window former clocked 50 ps before the top, at SS: the summary must
# fail it at 1111 ps, where the bound is 47.6 ps, and pass it at 1250 ps,
# where the bound of 54.5 ps holds it. At 1000 ps one clocked 45 ps early
# must fail the bound of 42.0 ps.
SKEW_CASE := $(CHECKS_DIR)/clock_skew_case

.PHONY: clock-skew-case
clock-skew-case:
	@rm -rf $(SKEW_CASE) && mkdir -p $(SKEW_CASE) && cp -r tests/cases/clock_skew_early/* $(SKEW_CASE)/
	@! $(call skew_session,SKEW_TASK=summary SKEW_CORNERS=ss,$(SKEW_CASE)/900mhz,summary) \
	  || $(call expect_skew_fault,the window former 50 ps early at 1111 ps)
	@grep "beyond the bound of 47.6 ps" $(SKEW_CASE)/900mhz/summary.log || $(call expect_skew_fault,the bound at 1111 ps)
	@$(call skew_session,SKEW_TASK=summary SKEW_CORNERS=ss,$(SKEW_CASE)/800mhz,summary) \
	  || { tail -20 $(SKEW_CASE)/800mhz/summary.log; echo "clock-skew-case: the 1250 ps case did not pass"; exit 1; }
	@! $(call skew_session,SKEW_TASK=summary SKEW_CORNERS=ss,$(SKEW_CASE)/1000mhz,summary) \
	  || $(call expect_skew_fault,the window former 45 ps early at 1000 ps)
	@grep "beyond the bound of 42.0 ps" $(SKEW_CASE)/1000mhz/summary.log || $(call expect_skew_fault,the bound at 1000 ps)
	@grep -h "^clock-skew:\|^CLOCK SKEW" $(SKEW_CASE)/900mhz/summary.log $(SKEW_CASE)/800mhz/summary.log $(SKEW_CASE)/1000mhz/summary.log
	@echo "clock-skew-case: 50 ps early fails the 47.6 ps bound of 1111 ps and passes the 54.5 ps bound of 1250 ps; 45 ps early fails the 42.0 ps bound of 1000 ps"

define newline


endef

# Flat setup below the margin must fail: release 2.0's top of the outline,
# whose AXI crossing keeps 13.8 ps at 900 MHz in revision A
FLAT_MARGIN_CASE := $(CHECKS_DIR)/flat_timing_margin_case

.PHONY: flat-timing-margin-case
flat-timing-margin-case: $(flat_handoff)
	@rm -rf $(FLAT_MARGIN_CASE) && mkdir -p $(FLAT_MARGIN_CASE)
	@! $(MAKE) --no-print-directory flat-timing CHECK_GRADE=900mhz FLAT_DIR=$(FLAT_MARGIN_CASE)/run \
	  > $(FLAT_MARGIN_CASE)/flat_timing.log 2>&1 \
	  || { echo "flat-timing-margin-case: setup below the margin was not refused"; exit 1; }
	@grep "below the setup margin" $(FLAT_MARGIN_CASE)/flat_timing.log \
	  || { echo "flat-timing-margin-case: the failure does not name its cause"; tail -5 $(FLAT_MARGIN_CASE)/flat_timing.log; exit 1; }
	@echo "flat-timing-margin-case: setup below the margin fails"

# ------------------------------------------------------------------------------
# Hold buffers of each final level by cause
# ------------------------------------------------------------------------------

.PHONY: census
census: $(foreach level,mlse_slice mlse_group mlse_window,$(LAYOUT_BUILD)/$(level)/final.v)
	$(PYTHON) scripts/hold_census.py --netlist $(LAYOUT_BUILD)/mlse_slice/final.v --out $(CHECKS_DIR)/census/census_final.txt
	$(PYTHON) scripts/hold_census.py --netlist $(LAYOUT_BUILD)/mlse_group/final.v --out $(CHECKS_DIR)/census/census_mlse_group.txt
	$(PYTHON) scripts/hold_census.py --netlist $(LAYOUT_BUILD)/mlse_window/final.v --out $(CHECKS_DIR)/census/census_mlse_window.txt
