# ==============================================================================
#  eco.mk  Functional change of release 2.1 on the released tops
# ==============================================================================

# Included by the Makefile after layout.mk, handoff.mk and checks.mk. The
# release 2.0 sources stay as they are. The change is a patch, applied to a
# copy of the RTL, model and bench in BUILD/eco/src, and a script on the
# final top database of each outline, which writes LAYOUT/eco/mlse_slice.
# The partitions are those of the release, linked into LAYOUT/eco so that
# the hand-off and the checks find every level in one folder.

ECO_PATCH    := eco/release_2_1.patch
ECO_SCRIPT   := eco/release_2_1.tcl
ECO_BASE     := eco/release_2_0_$(REVISION).manifest
ECO_FROZEN   := eco/release_2_1_$(REVISION).frozen.toml
ECO_SRC      := $(BUILD)/eco/src
ECO_SYNTH    := $(BUILD)/eco/synth
ECO_LAYOUT   := $(LAYOUT)/eco
ECO_TOP      := $(ECO_LAYOUT)/mlse_slice
ECO_HANDOFF  := $(BUILD)/handoff-eco$(if $(filter A,$(REVISION)),,-$(REVISION))
ECO_CHECK_DIR   := $(BUILD)/checks-eco$(if $(filter A,$(REVISION)),,-$(REVISION))

# Registers whose fan-in cones the change copies from the patched netlist:
# the GRAY flops, and the read data bits of GRAY and of the changed ID bits
ECO_CONES    := u_regs.g_lane*.gray_q* u_regs.local_rdata_q[0]* u_regs.local_rdata_q[1]* \
                u_regs.local_rdata_q[2]* u_regs.local_rdata_q[9]*

eco_sources  := $(wildcard rtl/*.sv model/*.sv tb/*.sv) design.json

.PHONY: eco-src eco-synth eco-layout eco-gds eco-picture eco-start eco-handoff \
        eco-check-handoff eco-check-handoff-bad eco-check-partitions eco-checks eco-grade-checks \
        eco-check-release-pins \
        eco-check-revision eco-reset-check eco-census

# ------------------------------------------------------------------------------
# Patched copy and its synthesis
# ------------------------------------------------------------------------------

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) $(eco_sources) scripts/eco_design.py scripts/design_grade.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)
	$(PYTHON) scripts/design_grade.py --one $(ECO_SRC)/design.json $(ECO_SRC)/design_900mhz.json

eco_files = $(shell $(PYTHON) scripts/design_field.py $(ECO_SRC)/design.json files 2>/dev/null)

# The top of the patched copy, synthesized at the layout's grade as the
# released top was
eco-synth: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(ECO_SRC)/design.json $(SDC_mlse_slice_func) constraints/speed_grades.tcl \
    $(SYNTH_VIEWS_mlse_slice) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of the patched top (log in $(@D)/synth.log)"
	SYNTH_TOP=mlse_slice \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(eco_files)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_mlse_slice)" \
	SYNTH_SDC=$(SDC_mlse_slice_func) \
	SYNTH_LIBS="$(SYNTH_LIBS) $(SYNTH_VIEWS_mlse_slice)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# The copied cones as a table that the change script reads
$(ECO_SYNTH)/cones.tcl: $(ECO_SYNTH)/synth.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $< --registers '$(ECO_CONES)' --out $@

# ------------------------------------------------------------------------------
# Change of the routed top
# ------------------------------------------------------------------------------

eco-layout: $(ECO_TOP)/final.odb
eco-gds:    $(ECO_TOP)/final.gds
eco-picture: $(ECO_TOP)/mlse_slice_final.png $(ECO_TOP)/mlse_slice_eco.png

$(ECO_TOP)/final.odb: $(LAYOUT)/mlse_slice/final.odb $(ECO_SYNTH)/cones.tcl $(ECO_SCRIPT) \
    $(SDC_mlse_slice_func) constraints/speed_grades.tcl flow/common/kit.tcl flow/common/pins.tcl \
    flow/common/outline.tcl flow/mlse_slice/setup.tcl flow/mlse_slice/clock.tcl $(wildcard $(PNR_HOOKS))
	@mkdir -p $(ECO_TOP)/logs
	@for partition in $(LAYOUT_PARTITIONS); do ln -sfn ../$$partition $(ECO_LAYOUT)/$$partition; done
	cd $(CURDIR) && LEVEL=mlse_slice BUILD_DIR=$(ECO_TOP) START_DB=$(LAYOUT)/mlse_slice/final.odb \
	  CONES=$(ECO_SYNTH)/cones.tcl SDC_FILE=$(SDC_mlse_slice_func) REVISION=$(REVISION) \
	  NETLIST=$(ECO_SYNTH)/synth.v PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit $(ECO_SCRIPT) > $(ECO_TOP)/logs/eco.log 2>&1 \
	  || (tail -n 40 $(ECO_TOP)/logs/eco.log; exit 1)
	@grep "^eco:" $(ECO_TOP)/logs/eco.log
	@cmp -s $(ECO_TOP)/frozen.toml $(ECO_FROZEN) || { echo "eco: the exceptions of the frozen layout differ from \
	  $(ECO_FROZEN) (diff $(ECO_TOP)/frozen.toml $(ECO_FROZEN))"; rm -f $@; exit 1; }

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/start.v: $(ECO_TOP)/final.odb

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(slice_gds)
	$(call merge_gds,$(ECO_TOP),mlse_slice,$(slice_gds),$(slice_lefs))

$(ECO_TOP)/mlse_slice_%.png: $(ECO_TOP)/%.def flow/common/picture.tcl flow/mlse_slice/setup.tcl
	cd $(CURDIR) && LEVEL=mlse_slice BUILD_DIR=$(ECO_TOP) REVISION=$(REVISION) STAGE=$* \
	  PNR_THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(PNR_THREADS) \
	  -exit flow/common/picture.tcl > $(ECO_TOP)/logs/picture_$*.log 2>&1 \
	  || (tail -n 20 $(ECO_TOP)/logs/picture_$*.log; exit 1)

# The new cells of the change over the top's final layout
$(ECO_TOP)/mlse_slice_eco.png: $(ECO_TOP)/final.def flow/mlse_slice/eco_picture.tcl flow/mlse_slice/setup.tcl
	cd $(CURDIR) && LEVEL=mlse_slice BUILD_DIR=$(ECO_TOP) REVISION=$(REVISION) \
	  PNR_THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(PNR_THREADS) \
	  -exit flow/mlse_slice/eco_picture.tcl > $(ECO_TOP)/logs/picture_eco.log 2>&1 \
	  || (tail -n 20 $(ECO_TOP)/logs/picture_eco.log; exit 1)

# The start of the change against release 2.0's hand-off: the netlist that
# the change read, and the parasitics of its start database extracted as
# the hand-off extracts them, have the checksums of the release's views
eco-start: $(ECO_TOP)/start.v
	@rm -rf $(ECO_LAYOUT)/start && mkdir -p $(ECO_LAYOUT)/start
	cp $(ECO_TOP)/start.v $(ECO_LAYOUT)/start/mlse_slice.v
	LEVEL=mlse_slice BUILD_DIR=$(LAYOUT)/mlse_slice HANDOFF_DIR=$(ECO_LAYOUT)/start \
	  REVISION=$(REVISION) PNR_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) -exit flow/handoff/parasitics.tcl > $(ECO_LAYOUT)/start/parasitics.log 2>&1 \
	  || (tail -n 20 $(ECO_LAYOUT)/start/parasitics.log; exit 1)
	grep " mlse_slice/mlse_slice\.\(v\|spef\)$$" $(ECO_BASE) | sed 's| mlse_slice/| |' > $(ECO_LAYOUT)/start/release.sha256
	test $$(wc -l < $(ECO_LAYOUT)/start/release.sha256) = 2
	cd $(ECO_LAYOUT)/start && sha256sum -c release.sha256

# Hold buffers of the top by cause, before and after the change
eco-census: $(ECO_TOP)/final.v
	$(PYTHON) scripts/hold_census.py --netlist $(LAYOUT)/mlse_slice/final.v --out $(ECO_TOP)/reports/census_start.txt
	$(PYTHON) scripts/hold_census.py --netlist $(ECO_TOP)/final.v --out $(ECO_TOP)/reports/census_final.txt

# ------------------------------------------------------------------------------
# Hand-off views and checks of the changed top
# ------------------------------------------------------------------------------

eco_make = $(MAKE) --no-print-directory REVISION=$(REVISION) HANDOFF_LAYOUT=$(abspath $(ECO_LAYOUT)) \
  HANDOFF_DIR=$(ECO_HANDOFF) LAYOUT_BUILD=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_CHECK_DIR)

eco-handoff: $(ECO_TOP)/final.gds
	$(eco_make) handoff

eco-check-handoff: $(ECO_TOP)/final.gds
	$(eco_make) check-handoff

# The partitions' views of the change's hand-off are release 2.0's, byte
# for byte. The GDS files are left out, since each holds the time at which
# it was written; they are merged from the same final DEFs.
eco-check-partitions: $(ECO_TOP)/final.gds
	$(eco_make) handoff
	grep " mlse_\(group\|window\)/" $(ECO_BASE) | grep -v "\.gds$$" > $(ECO_HANDOFF)/partitions_2_0.sha256
	test $$(wc -l < $(ECO_HANDOFF)/partitions_2_0.sha256) = 16
	cd $(ECO_HANDOFF) && sha256sum -c partitions_2_0.sha256

eco-check-handoff-bad: $(ECO_TOP)/final.gds
	$(eco_make) check-handoff-bad

# Scan shift through every chain of the changed top and its partitions,
# and the floorplan check of its final layout; flat timing and clock skew
# on its hand-off at CHECK_GRADE
eco-checks: $(ECO_TOP)/final.gds
	$(eco_make) scan-shift LEVEL=mlse_slice
	$(PYTHON) scripts/check_floorplan.py --revision $(REVISION) --level mlse_slice --build $(ECO_TOP) --stage final

eco-grade-checks: $(ECO_TOP)/final.gds
	$(eco_make) CHECK_GRADE=$(CHECK_GRADE) flat-timing
	$(eco_make) CHECK_GRADE=$(CHECK_GRADE) clock-skew

# Outlines and pins of the changed hand-off against release 1.1's
eco-check-release-pins: $(ECO_TOP)/final.gds
	$(eco_make) handoff check-release-pins

# Revision B's changed top keeps revision A's pins
eco-check-revision:
	$(PYTHON) scripts/check_floorplan.py --revision B --build $(BUILD)/revB/eco \
	  --reference $(BUILD)/eco --stage final

# The four-state reset check on the changed top's netlist with the
# partitions' netlists, and its bad case
eco_reset_netlists = $(ECO_TOP)/final.v $(LAYOUT)/mlse_window/final.v $(LAYOUT)/mlse_group/final.v

eco-reset-check: $(ECO_TOP)/final.v
	$(eco_make) reset-check RESET_CHECK_NETLISTS="$(eco_reset_netlists)"
	$(eco_make) reset-check-netlist-bad RESET_CHECK_NETLISTS="$(eco_reset_netlists)"
