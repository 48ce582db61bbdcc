# ============================================================================
#  layout.mk  Floorplan, placement, views and pictures of the three levels
# ============================================================================

# Included by the Makefile after tools.mk. For a level L the stages write
# BUILD/L/floorplan.{odb,def,v} and BUILD/L/placed.{odb,def,v}, a partition's
# views BUILD/L/L.lef and BUILD/L/L_{slow,typical,fast}.lib, and the picture
# BUILD/L/L_placed.png.

BUILD         ?= build
PYTHON        ?= python3
PNR           ?= laypnr
PNR_THREADS   ?= 4
PICTURE_TOOL  ?= openroad

LAYOUT_PARTITIONS := mlse_group mlse_window

synth_target_mlse_group  := synth-group
synth_target_mlse_window := synth-window
synth_target_mlse_slice  := synth-top

short_name_mlse_group  := group
short_name_mlse_window := window
short_name_mlse_slice  := top

layout_sdc    = $(or $(LAYOUT_SDC_$(1)),$(SDC_$(1)_func),constraints/$(1)_func.sdc)
layout_common := $(wildcard flow/common/*.tcl)

# One stage a session: LEVEL, BUILD_DIR and SDC_FILE select the level, and
# the thread count is pinned. $(3) adds variables, $(4) names the log.
pnr_run = cd $(CURDIR) && mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call layout_sdc,$(1)) \
  PNR_THREADS=$(PNR_THREADS) $(3) \
  $(PNR) -exit flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
  || (tail -n 40 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1)

# ----------------------------------------------------------------------------
# Floorplan, placement, picture and check of one level
# ----------------------------------------------------------------------------

define level_rules
.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
.PHONY: floorplan-$(short_name_$(1)) place-$(short_name_$(1))
.PHONY: picture-$(short_name_$(1)) check-floorplan-$(short_name_$(1))

floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb
picture-$(1): $(BUILD)/$(1)/$(1)_placed.png
floorplan-$(short_name_$(1)): floorplan-$(1)
place-$(short_name_$(1)): place-$(1)
picture-$(short_name_$(1)): picture-$(1)
check-floorplan-$(short_name_$(1)): check-floorplan-$(1)

# A missing netlist is made by the synthesis target
$(BUILD)/$(1)/floorplan.odb: $(wildcard $(BUILD)/$(1)/synth.v) $(wildcard $(call layout_sdc,$(1))) \
    $(layout_common) $(wildcard flow/$(1)/*.tcl) $(2)
	@test -f $(BUILD)/$(1)/synth.v || $(MAKE) $(synth_target_$(1))
	$(call pnr_run,$(1),floorplan)

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.odb

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/floorplan.odb
	$(call pnr_run,$(1),place)

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/placed.odb

$(BUILD)/$(1)/$(1)_placed.png: $(BUILD)/$(1)/placed.odb flow/common/picture.tcl
	cd $(CURDIR) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_THREADS=$(PNR_THREADS) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit flow/common/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1)

check-floorplan-$(1): $(BUILD)/$(1)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --build $(BUILD)/$(1)
endef

# ----------------------------------------------------------------------------
# Views of a placed partition
# ----------------------------------------------------------------------------

# The abstract, then each corner in a session of its own, so that no
# corner's delays reach another corner's view
define partition_views
.PHONY: views-$(1) views-$(short_name_$(1))
views-$(1): $(BUILD)/$(1)/$(1)_slow.lib
views-$(short_name_$(1)): views-$(1)

$(BUILD)/$(1)/$(1)_slow.lib: $(BUILD)/$(1)/placed.odb flow/common/views.tcl
	$(call pnr_run,$(1),views,VIEW=abstract,_abstract)
	$(call pnr_run,$(1),views,VIEW=ff,_fast)
	$(call pnr_run,$(1),views,VIEW=tt,_typical)
	$(call pnr_run,$(1),views,VIEW=ss,_slow)

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/$(1)_slow.lib
endef

slice_views := $(foreach p,$(LAYOUT_PARTITIONS),$(BUILD)/$(p)/$(p)_slow.lib)

$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call partition_views,$(p))))
$(eval $(call level_rules,mlse_group,))
$(eval $(call level_rules,mlse_window,))
$(eval $(call level_rules,mlse_slice,$(slice_views)))

# ----------------------------------------------------------------------------
# The floorplan check against a bad case
# ----------------------------------------------------------------------------

# The check must refuse the case, and name each broken rule
.PHONY: check-floorplan-case
check-floorplan-case:
	$(PYTHON) scripts/check_floorplan.py --expect-fail --case tests/cases/floorplan_bad
