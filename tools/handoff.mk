# ==============================================================================
#  handoff.mk  Hand-off views of every level from its final layout
# ==============================================================================

# Included by the Makefile. The partitions' abstracts and timing views are
# the layout flow's own; the top's are written here from its final
# database, one corner a session. The kit's extraction rules hold a single
# model, so one SPEF a level serves the slow, typical and fast corners.

BUILD            ?= build
PNR              ?= laypnr
HANDOFF_THREADS  ?= 4
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work

# The layouts are named by their absolute paths, which no rule of the layout
# flow matches: the hand-off takes the final layouts as they stand and never
# starts a layout stage. A missing one stops it.
HANDOFF_LAYOUT   ?= $(abspath $(BUILD))
HANDOFF_REVISION ?= A

HANDOFF_LEVELS     := mlse_group mlse_window mlse_slice
HANDOFF_PARTITIONS := mlse_group mlse_window
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := slow typical fast

handoff_corner_slow    := ss
handoff_corner_typical := tt
handoff_corner_fast    := ff

handoff_shared := flow/common/kit.tcl flow/common/pins.tcl flow/common/outline.tcl

# One router session: $(1) level, $(2) script, $(3) log name, $(4) variables
handoff_run = mkdir -p $(HANDOFF_WORK)/$(1) && \
  LEVEL=$(1) BUILD_DIR=$(HANDOFF_LAYOUT)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) REVISION=$(HANDOFF_REVISION) PNR_THREADS=$(HANDOFF_THREADS) $(4) \
  $(PNR) -exit flow/handoff/$(2).tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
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

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_LAYOUT)/$(1)/final.odb flow/handoff/parasitics.tcl flow/common/kit.tcl
	$$(call handoff_run,$(1),parasitics,parasitics)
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
