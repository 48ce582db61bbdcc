# ==============================================================================
#  handoff.mk  Hand-off views of every level from its final layout
# ==============================================================================

# Included by the Makefile. The partitions' abstracts and timing views are
# the layout flow's own; the top's are written here from its final
# database, one corner a session. The kit's extraction rules hold a single
# model, so one SPEF a level serves the slow, typical and fast corners.

BUILD            ?= build
PNR              ?= laypnr
OPENROAD         ?= openroad
HANDOFF_THREADS  ?= 4
REVISION         ?= A
HANDOFF_DIR      ?= $(BUILD)/handoff$(if $(filter A,$(REVISION)),,-$(REVISION))
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work

# The layouts are named by their absolute paths, which no rule of the layout
# flow matches: the hand-off takes the final layouts as they stand and never
# starts a layout stage. A missing one stops it. REVISION=B takes revision
# B's layouts and writes build/handoff-B.
HANDOFF_LAYOUT   ?= $(abspath $(if $(filter A,$(REVISION)),$(BUILD),$(BUILD)/rev$(REVISION)))
HANDOFF_REVISION ?= $(REVISION)

HANDOFF_LEVELS     := mlse_group mlse_window mlse_slice
HANDOFF_PARTITIONS := mlse_group mlse_window
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := slow typical fast

handoff_corner_slow    := ss
handoff_corner_typical := tt
handoff_corner_fast    := ff

handoff_shared := flow/common/kit.tcl flow/common/pins.tcl flow/common/outline.tcl

# One router session: $(1) level, $(2) script, $(3) log name, $(4) variables,
# $(5) the program where it is not the router
handoff_run = mkdir -p $(HANDOFF_WORK)/$(1) && \
  LEVEL=$(1) BUILD_DIR=$(HANDOFF_LAYOUT)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) REVISION=$(HANDOFF_REVISION) PNR_THREADS=$(HANDOFF_THREADS) $(4) \
  $(or $(5),$(PNR)) -exit flow/handoff/$(2).tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
  || (tail -n 30 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# ------------------------------------------------------------------------------
# Every level
# ------------------------------------------------------------------------------

define handoff_level
handoff-$(1): $(call handoff_files,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_LAYOUT)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_LAYOUT)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The constraints of the layout's grade, with the grade table in line so
# that the file stands alone
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc constraints/speed_grades.tcl
	@mkdir -p $$(@D)
	{ sed -n '1,3p' $$<; echo; echo "set speed_grade $(SPEED_GRADE)"; \
	  sed '1,3d' constraints/speed_grades.tcl; sed '1,3d; /^source constraints\/speed_grades.tcl$$$$/d' $$<; } > $$@

# The open extractor that the sign-off uses writes the SPEF from the final
# DEF, since the router's own reads 10.3% more capacitance (run record
# 2026-12-24-grade-1000mhz, section 2). The top's DEF needs its
# partitions' abstracts.
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_LAYOUT)/$(1)/final.def flow/handoff/parasitics.tcl flow/common/kit.tcl \
    $(if $(filter mlse_slice,$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_LAYOUT)/$(partition)/$(partition).lef))
	$$(call handoff_run,$(1),parasitics,parasitics,,$(OPENROAD))
endef

# ------------------------------------------------------------------------------
# Partitions: the layout flow's views
# ------------------------------------------------------------------------------

define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_LAYOUT)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_LAYOUT)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ------------------------------------------------------------------------------
# Top: abstract and timing models from its final database
# ------------------------------------------------------------------------------

# Each corner's model reads the partitions' views of that corner, and the
# functional constraints without their driving cells.
define handoff_top_corner
$(HANDOFF_DIR)/mlse_slice/mlse_slice_$(1).lib: $(HANDOFF_LAYOUT)/mlse_slice/final.odb \
    $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_LAYOUT)/$(partition)/$(partition)_$(1).lib) \
    constraints/mlse_slice_func.sdc flow/handoff/timing_model.tcl flow/mlse_slice/setup.tcl $(handoff_shared)
	$$(call handoff_run,mlse_slice,timing_model,timing_model_$(1),CORNER=$(handoff_corner_$(1)) SDC_FILE=constraints/mlse_slice_func.sdc)
endef

$(HANDOFF_DIR)/mlse_slice/mlse_slice.lef: $(HANDOFF_LAYOUT)/mlse_slice/final.odb flow/handoff/abstract.tcl flow/common/kit.tcl
	$(call handoff_run,mlse_slice,abstract,abstract)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach partition,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(partition))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner))))

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# The commit and outline that the views come from, the layouts' folder
# relative to the checkout, and a checksum of each
handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@{ echo "revision $(HANDOFF_REVISION)"; \
	   echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl constraints flow tools designs design.json macros || echo ' with local changes')"; \
	   echo "layouts $(patsubst $(CURDIR)/%,%,$(HANDOFF_LAYOUT))"; \
	   cd $(HANDOFF_DIR) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(patsubst $(HANDOFF_DIR)/%,%,$(call handoff_files,$(level)))); } > $@.tmp
	mv $@.tmp $@
	@head -3 $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# Each level's LEF against its Liberty at every corner and its GDS in
# KLayout; a timing session on each level's model alone, which every pin
# that its netlist reads or drives must reach; and the top's netlist timed on the partitions' LEF and
# Liberty, setup at the slow corner and hold at the slow and fast ones.
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
READBACK_DIR    ?= $(HANDOFF_WORK)/readback
READBACK_LOG    = $(READBACK_DIR)/$(1).log

readback_views = $(PYTHON) scripts/handoff_readback.py views --handoff $(1) --level $(2) \
  --wrapper $(3)/$(2)_readback.v > $(3)/views_$(2).log 2>&1; status=$$?; cat $(3)/views_$(2).log; test $$status = 0
readback_gds = $(KLAYOUT_PYTHON) scripts/handoff_readback.py gds --handoff $(1) --level $(2) \
  > $(3)/gds_$(2).log 2>&1; status=$$?; cat $(3)/gds_$(2).log; test $$status = 0
readback_timing = READBACK_HANDOFF=$(1) READBACK_THREADS=$(HANDOFF_THREADS) $(4) \
  timeout 1800 $(PNR) -exit scripts/handoff_readback.tcl > $(2)/$(3).log 2>&1; status=$$?; \
  grep -h "^handoff-readback\|^HANDOFF TIMING" $(2)/$(3).log; test $$status = 0 \
  && grep -q "^HANDOFF TIMING PASS" $(2)/$(3).log

# $(1) hand-off folder, $(2) work folder: one shell command, non-zero on any fault
readback_all = rm -rf $(2) && mkdir -p $(2) && status=0 && \
  { $(foreach level,$(HANDOFF_LEVELS),( $(call readback_views,$(1),$(level),$(2)) ) || status=1; \
    ( $(call readback_gds,$(1),$(level),$(2)) ) || status=1; \
    ( $(call readback_timing,$(1),$(2),unread_$(level),READBACK_TASK=unread READBACK_LEVEL=$(level) \
      READBACK_CORNER=slow READBACK_UNREAD=$(2)/$(level)_unread.txt) ) || status=1; \
    $(foreach corner,$(HANDOFF_CORNERS),( $(call readback_timing,$(1),$(2),model_$(level)_$(corner),READBACK_TASK=model \
      READBACK_LEVEL=$(level) READBACK_CORNER=$(corner) READBACK_WRAPPER=$(2)/$(level)_readback.v \
      READBACK_UNREAD=$(2)/$(level)_unread.txt) ) || status=1;)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,( $(call readback_timing,$(1),$(2),top_$(mode)_$(corner),\
      READBACK_TASK=top READBACK_MODE=$(mode) READBACK_CORNER=$(corner)) ) || status=1;)) true; } && \
  test $$status = 0

.PHONY: check-handoff check-handoff-bad

check-handoff: handoff
	@echo "check-handoff: revision $(HANDOFF_REVISION), views in $(HANDOFF_DIR) (logs in $(READBACK_DIR))"
	@if ( $(call readback_all,$(HANDOFF_DIR),$(READBACK_DIR)) ); then echo "HANDOFF READBACK PASS"; \
	  else echo "HANDOFF READBACK FAIL"; exit 1; fi

# Damaged copies of the hand-off, each of which must fail with its fault
# named: a LEF pin removed, the fast view replaced by the slow one, the
# Liberty cell renamed, and the GDS moved off its outline
HANDOFF_BAD_CASES := tests/cases/handoff_bad.tsv
HANDOFF_BAD_DIR   ?= $(HANDOFF_WORK)/bad

check-handoff-bad: handoff
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@grep -v '^#' $(HANDOFF_BAD_CASES) | while IFS='	' read -r case level message; do \
	  test -n "$$case" || continue; \
	  $(KLAYOUT_PYTHON) scripts/handoff_readback.py damage --handoff $(HANDOFF_DIR) \
	    --out $(HANDOFF_BAD_DIR)/$$case/handoff --case $$case --level $$level || exit 1; \
	  if ( $(call readback_all,$(HANDOFF_BAD_DIR)/$$case/handoff,$(HANDOFF_BAD_DIR)/$$case/work) ) \
	    > $(HANDOFF_BAD_DIR)/$$case.log 2>&1; then \
	    echo "check-handoff-bad: $$case was not caught"; exit 1; fi; \
	  grep -F "$$message" $(HANDOFF_BAD_DIR)/$$case.log | head -1 \
	    || { echo "check-handoff-bad: $$case failed without naming '$$message'"; exit 1; }; \
	done
	@echo "check-handoff-bad: every damaged view fails"

# The partitions' views of the hand-off are those of the release named by
# PARTITIONS_RELEASE, byte for byte. The GDS and SPEF files are left out,
# since each holds the time at which it was written (the SPEF in its *DATE
# line); they come from the same final DEFs. Release 2.3 rebuilt the
# partitions, so their views are held to 2.3's manifest.
PARTITIONS_RELEASE ?= 2_3

.PHONY: check-partitions
check-partitions: handoff
	test -f eco/release_$(PARTITIONS_RELEASE)_$(REVISION).manifest
	grep " mlse_\(group\|window\)/" eco/release_$(PARTITIONS_RELEASE)_$(REVISION).manifest | grep -v "\.\(gds\|spef\)$$" \
	  > $(HANDOFF_DIR)/partitions_$(PARTITIONS_RELEASE).sha256
	test $$(wc -l < $(HANDOFF_DIR)/partitions_$(PARTITIONS_RELEASE).sha256) = 14
	cd $(HANDOFF_DIR) && sha256sum -c partitions_$(PARTITIONS_RELEASE).sha256
