# ==============================================================================
#  Makefile  Build and checks of the MLSE detector slice
# ==============================================================================

# Tool commands live in tools/tools.mk, the layout flow in tools/layout.mk.
# Both read the variables below: for each level L, the RTL files FILES_L,
# the constraints SDC_L_MODE and the netlists and layouts under BUILD/L.

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff

LEVELS  := mlse_group mlse_window mlse_slice
MODES   := func shift

# Speed grades (constraints/speed_grades.tcl) are 1000mhz, 900mhz and
# 800mhz. Synthesis and layout close at the fastest one, and the same
# layouts are signed off at the grades of GRADES, which make signoff, make
# release and make power-sustained run. Checks that depend on the clock
# take CHECK_GRADE (make flat-timing CHECK_GRADE=800mhz).
GRADES       ?= 900mhz 800mhz
LAYOUT_GRADE := 1000mhz
CHECK_GRADE  ?= $(LAYOUT_GRADE)
export SPEED_GRADE := $(LAYOUT_GRADE)

# Sign-off configuration of level L at grade G, and the same in a recipe's
# shell for $$run and $$grade
config_of    = signoff/$(1)$(if $(filter 800mhz,$(2)),,_$(2)).toml
grade_config = config=signoff/$$run.toml; [ $$grade = 800mhz ] || config=signoff/$${run}_$$grade.toml

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

DESIGN_mlse_slice  := design.json
DESIGN_mlse_window := designs/mlse_window.json
DESIGN_mlse_group  := designs/mlse_group.json

design_field = $(shell $(PYTHON) scripts/design_field.py $(1) $(2))

# The top is synthesized with its partitions as black boxes, timed by
# committed copies of the slow views of their revision A layouts, so that
# its netlist does not depend on what the build folder holds. make
# synth-views renews the copies, and the top's sign-off compares them with
# the views just built.
BLACKBOXES_mlse_slice  := mlse_window mlse_group
SYNTH_VIEWS_mlse_slice := macros/partitions/mlse_window_slow.lib macros/partitions/mlse_group_slow.lib
EXTRA_CLOCKS_mlse_slice := axi_clk

define level_variables
FILES_$(1)          := $$(call design_field,$$(DESIGN_$(1)),files)
SDC_$(1)_func       := constraints/$(1)_func.sdc
SDC_$(1)_shift      := constraints/$(1)_shift.sdc
SYNTH_NETLIST_$(1)  := $(BUILD)/$(1)/synth.v
FLOORPLAN_DEF_$(1)  := $(BUILD)/$(1)/floorplan.def
PLACED_DEF_$(1)     := $(BUILD)/$(1)/placed.def
PLACED_NETLIST_$(1) := $(BUILD)/$(1)/placed.v
FINAL_DEF_$(1)      := $(BUILD)/$(1)/final.def
FINAL_GDS_$(1)      := $(BUILD)/$(1)/final.gds
FINAL_NETLIST_$(1)  := $(BUILD)/$(1)/final.v
ABSTRACT_LEF_$(1)   := $(BUILD)/$(1)/$(1).lef
TIMING_LIBS_$(1)    := $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call level_variables,$(level))))

MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v macros/fakeram7_256x32.v

BENCH_TOP   = $(call design_field,design.json,bench.top)
BENCH_FILES = $(call design_field,design.json,bench.files)

.PHONY: all rtl lint bench synth synth-group synth-window synth-top cells \
        equiv-group equiv-group-synth equiv-window-synth equiv-top-synth signoff-design signoff-early \
        $(foreach level,$(LEVELS),signoff-early-$(level)) \
        check-scripts check signoff release clean

all: synth

include tools/tools.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/handoff.mk
-include tools/eco.mk

# ------------------------------------------------------------------------------
# RTL and bench
# ------------------------------------------------------------------------------

rtl: lint

lint:
	$(call lint_rtl,mlse_group,,$(FILES_mlse_group))
	$(call lint_rtl,mlse_window,,$(FILES_mlse_window))
	$(call lint_rtl,mlse_slice,,$(FILES_mlse_slice))
	$(call lint_sim,mlse_slice,$(FILES_mlse_slice) $(MACRO_MODELS))

$(BUILD)/rtl_bench/sim: $(FILES_mlse_slice) $(BENCH_FILES) $(MACRO_MODELS) design.json
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call build_bench,$(BENCH_TOP),$(FILES_mlse_slice) $(MACRO_MODELS) $(BENCH_FILES),$(@D))

bench: $(BUILD)/rtl_bench/sim
	$(PYTHON) scripts/run_bench.py --design design.json --binary $< --logs $(BUILD)/rtl_bench/runs

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth-group:  $(SYNTH_NETLIST_mlse_group)
synth-window: $(SYNTH_NETLIST_mlse_window)
synth-top:    $(SYNTH_NETLIST_mlse_slice)
synth: synth-group synth-window synth-top cells

# Copies of the partitions' slow views for the top's synthesis
.PHONY: synth-views
synth-views: $(BUILD)/mlse_window/mlse_window_slow.lib $(BUILD)/mlse_group/mlse_group_slow.lib
	@mkdir -p macros/partitions
	for view in $^; do \
	  level=$$(basename $$view _slow.lib); \
	  { echo "/* Slow view of $$level written from its revision A final database by the views stage of the layout flow and copied by make synth-views for the top's synthesis */"; \
	    grep -v '^/\* generated-by:' $$view; } > macros/partitions/$$level.lib.tmp && \
	  mv macros/partitions/$$level.lib.tmp macros/partitions/$$(basename $$view); done

# Cells of each level and of the slice, and the SLVT share of each level
cells: $(SYNTH_NETLIST_mlse_group) $(SYNTH_NETLIST_mlse_window) $(SYNTH_NETLIST_mlse_slice)
	$(PYTHON) scripts/cell_count.py --limits signoff $^
	$(PYTHON) scripts/vt_share.py $^

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed group, scan stitched, against its RTL
equiv-group: $(PLACED_NETLIST_mlse_group)
	$(call run_equiv,mlse_group,$<,$(BUILD)/mlse_group/equiv)

equiv-group-synth: $(SYNTH_NETLIST_mlse_group)
	$(call run_equiv,mlse_group,$<,$(BUILD)/mlse_group/equiv_synth)

equiv-window-synth: $(SYNTH_NETLIST_mlse_window)
	$(call run_equiv,mlse_window,$<,$(BUILD)/mlse_window/equiv_synth)

# The top with its partitions as boxes, compared at their pins
equiv-top-synth: $(SYNTH_NETLIST_mlse_slice)
	$(call run_equiv,mlse_slice,$<,$(BUILD)/mlse_slice/equiv_synth)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-design:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench &&) true

# Constraints of every level at CHECK_GRADE, on the placed group where it
# exists and on the synthesized netlists otherwise
early_input = $(if $(wildcard $(PLACED_DEF_$(1))),$(PLACED_DEF_$(1)),$(SYNTH_NETLIST_$(1)))

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

define early_rule
signoff-early-$(1): $(SYNTH_NETLIST_$(1))
	$(SIGNOFF) run $(call config_of,$(1),$(CHECK_GRADE)) --early $$(call early_input,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The scripts pass a good netlist and must fail on each bad one.
check-scripts:
	@mkdir -p $(BUILD)/check-scripts
	$(PYTHON) scripts/cell_count.py tests/cases/netlist_small.v
	$(PYTHON) scripts/vt_share.py tests/cases/netlist_small.v
	! $(PYTHON) scripts/cell_count.py tests/cases/netlist_unmapped.v
	! $(PYTHON) scripts/vt_share.py tests/cases/netlist_slvt_heavy.v
	$(PYTHON) scripts/power_units.py tests/cases/power_run > /dev/null
	! $(PYTHON) scripts/power_units.py tests/cases/power_run_bad
	$(PYTHON) scripts/lef_pins.py compare tests/cases/pins_small.pins tests/cases/pins_small.lef
	! $(PYTHON) scripts/lef_pins.py compare tests/cases/pins_small.pins tests/cases/pins_moved.lef
	$(PYTHON) scripts/timing_classes.py tests/cases/timing_run --level mlse_group > /dev/null
	! $(PYTHON) scripts/timing_classes.py tests/cases/timing_run_bad --level mlse_group
	! $(PYTHON) scripts/report_figure.py tests/cases/timing_run power_mw
	$(PYTHON) scripts/design_grade.py --check
	! $(PYTHON) scripts/design_grade.py --check --root tests/cases/design_grade_bad
	! $(PYTHON) scripts/design_grade.py --one tests/cases/design_unknown_clock.json $(BUILD)/check-scripts/design_900mhz.json
	$(PYTHON) scripts/eco_cones.py --netlist tests/cases/netlist_small.v --registers 'q_reg[0]*' --out $(BUILD)/check-scripts/cones.tcl
	! $(PYTHON) scripts/eco_cones.py --netlist tests/cases/netlist_small.v --registers 'data_reg*' --out $(BUILD)/check-scripts/cones.tcl
	$(PYTHON) scripts/hold_census.py --netlist tests/cases/netlist_hold.v --out $(BUILD)/check-scripts/census.txt > /dev/null
	! $(PYTHON) scripts/hold_census.py --netlist tests/cases/netlist_small.v --out $(BUILD)/check-scripts/census.txt
	cp tests/cases/netlist_tied.v $(BUILD)/check-scripts/netlist_tied.v
	$(PYTHON) scripts/untie_inputs.py $(BUILD)/check-scripts/netlist_tied.v $(foreach library,$(KIT_LIBS_SS),--lib $(library)) \
	  --dont-use "$(DONT_USE)" --report $(BUILD)/check-scripts/untie.txt > /dev/null
	grep -q "AO22x1_ASAP7_75t_R joined0" $(BUILD)/check-scripts/netlist_tied.v
	grep -q "OA31x2_ASAP7_75t_L joined1" $(BUILD)/check-scripts/netlist_tied.v
	! $(PYTHON) scripts/untie_inputs.py $(BUILD)/check-scripts/netlist_tied.v --lib tests/cases/netlist_small.v \
	  --report $(BUILD)/check-scripts/untie.txt
	@echo "check-scripts: the scripts pass the good netlist and fail the bad ones"

# Endpoint slack of each level's last sign-off run at CHECK_GRADE by path class
.PHONY: timing-classes
timing-classes:
	$(foreach level,$(LEVELS),$(PYTHON) scripts/timing_classes.py \
	  $(BUILD)/signoff/$(basename $(notdir $(call config_of,$(level),$(CHECK_GRADE))))-$(REVISION) --level $(level) &&) true

# Power of each level's last sign-off run by class, unit and register
.PHONY: power-units
power-units:
	$(foreach level,$(LEVELS),$(PYTHON) scripts/power_units.py $(BUILD)/signoff/$(level)-$(REVISION) &&) true

# Power of each level of REVISION at sustained traffic, at every grade: the
# workload's steady stretch alone, as records beside the sign-off, whose
# goals stay on the whole workload. The partitions run lvs as well, since
# the top counts a partition at its own run's power only if that run's
# report holds the partition's GDS, which the power check alone does not read.
SUSTAINED_DIR  := $(BUILD)/sustained
SUSTAINED_RUNS := mlse_group mlse_window mlse_slice

.PHONY: power-sustained
power-sustained:
	@for grade in $(GRADES); do \
	  for run in $(SUSTAINED_RUNS); do \
	    $(grade_config); name=$$(basename $$config .toml); \
	    checks=power,lvs; case $$run in mlse_slice*) checks=power;; esac; \
	    $(SIGNOFF) run signoff/$${name}_sustained.toml --only $$checks \
	      -D outline=$(REVISION) -D layout=$(LAYOUT) --out $(SUSTAINED_DIR)/$$name-$(REVISION) && \
	    $(PYTHON) scripts/report_figure.py $(SUSTAINED_DIR)/$$name-$(REVISION) power_mw > /dev/null || exit 1; \
	  done; \
	done; \
	for grade in $(GRADES); do \
	  for run in $(SUSTAINED_RUNS); do \
	    $(grade_config); name=$$(basename $$config .toml); \
	    $(PYTHON) scripts/report_figure.py $(SUSTAINED_DIR)/$$name-$(REVISION) power_mw || exit 1; \
	  done; \
	done

# Outlines and pins of every level's hand-off abstract against release
# 1.1's, shape by shape, which also holds the north pins' order
.PHONY: check-release-pins
check-release-pins:
	$(PYTHON) scripts/lef_pins.py compare eco/release_1_1_$(REVISION).pins \
	  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef)

# Checks of every landing, as CI runs them
check:
	bash scripts/check.sh

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every level of both outlines from synthesis to GDS, the partitions' views
# before the tops, then the sign-off command on each level, outline and
# grade, one at a time, and the project's own checks on each outline, at
# every grade where they depend on the clock. A failing step does not stop
# the others; the target fails at the end if any did. The runs' figures go
# to runs/signoff.csv.
OUTLINE_CHECKS := handoff check-handoff check-handoff-bad check-release-pins check-partitions \
                  check-final-group check-final-window check-final-top scan-shift-all reset-check-netlist census
GRADE_CHECKS   := flat-timing clock-skew
SIGNOFF_RUNS   := $(LEVELS)

signoff:
	@status=0; \
	for revision in A B; do \
	  $(MAKE) REVISION=$$revision gds-group gds-window views-group views-window gds-top \
	    picture-group picture-window picture-top || status=1; \
	done; \
	for grade in $(GRADES); do \
	  for run in $(SIGNOFF_RUNS); do \
	    $(grade_config); $(SIGNOFF) run $$config --record || status=1; \
	  done; \
	  for run in $(SIGNOFF_RUNS); do \
	    $(grade_config); $(SIGNOFF) run $$config -D outline=B -D layout=$(BUILD)/revB --record || status=1; \
	  done; \
	done; \
	for target in check-revision reset-check; do \
	  $(MAKE) $$target || status=1; \
	done; \
	for revision in A B; do \
	  for target in $(OUTLINE_CHECKS); do \
	    $(MAKE) REVISION=$$revision $$target || status=1; \
	  done; \
	  for grade in $(GRADES); do \
	    for target in $(GRADE_CHECKS); do \
	      $(MAKE) REVISION=$$revision CHECK_GRADE=$$grade $$target || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The release bars on every level, outline and grade, on the layouts of
# make signoff and against the figures that it recorded. Each run keeps
# its reports apart, under build/release. RELEASE_RUNS names fewer levels.
RELEASE_RUNS ?= $(SIGNOFF_RUNS)

release:
	@status=0; \
	for grade in $(GRADES); do \
	  for run in $(RELEASE_RUNS); do \
	    $(grade_config); name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config --release --out $(BUILD)/release/$$name-A || status=1; \
	  done; \
	  for run in $(RELEASE_RUNS); do \
	    $(grade_config); name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -D outline=B -D layout=$(BUILD)/revB --release \
	      --out $(BUILD)/release/$$name-B || status=1; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth* $(BUILD)/$(level)/stages $(BUILD)/$(level)/equiv*) $(BUILD)/rtl_bench
