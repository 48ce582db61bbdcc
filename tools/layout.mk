# ============================================================================
#  layout.mk  Layout of the three levels, from floorplan to GDS
# ============================================================================

# Included by the Makefile after tools.mk. For a level L each stage reads
# the database of the one before and writes LAYOUT/L/STAGE.{odb,def,v}:
# floorplan, placed, cts, groute, routed and final. final.gds is merged
# from final.def and the cells' layouts, a partition's views LAYOUT/L/L.lef
# and LAYOUT/L/L_{slow,typical,fast}.lib come from its final database, and
# LAYOUT/L/L_{placed,final}.png are its pictures. Make restarts from the
# first stage whose inputs changed.
#
# REVISION selects the outline: A lays out in BUILD, B in BUILD/revB. Both
# start from the netlists of synthesis in BUILD/L/synth.v.

BUILD         ?= build
PYTHON        ?= python3
PNR           ?= laypnr
PNR_THREADS   ?= 4
PNR_HOOKS     ?= tools/layout_hooks.tcl
PICTURE_TOOL  ?= openroad
GDS_TOOL      ?= klayout
FLOW_HOME     ?= /opt/orfs/flow

REVISION      ?= A
REVISIONS     := A B
ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION is $(REVISION), not one of $(REVISIONS))
endif
LAYOUT        := $(if $(filter A,$(REVISION)),$(BUILD),$(BUILD)/rev$(REVISION))

LAYOUT_PARTITIONS := mlse_group mlse_window
LAYOUT_STAGES     := floorplan placed cts groute routed final

synth_target_mlse_group  := synth-group
synth_target_mlse_window := synth-window
synth_target_mlse_slice  := synth-top

short_name_mlse_group  := group
short_name_mlse_window := window
short_name_mlse_slice  := top

# Script of each stage, and the stage it reads
script_floorplan := floorplan
script_placed    := place
script_cts       := cts
script_groute    := groute
script_routed    := route
script_final     := final
previous_placed  := floorplan
previous_cts     := placed
previous_groute  := cts
previous_routed  := groute
previous_final   := routed

layout_sdc    = $(or $(LAYOUT_SDC_$(1)),$(SDC_$(1)_func),constraints/$(1)_func.sdc)

# Scripts that each stage of level L runs, beside the shared ones
layout_shared := flow/common/kit.tcl flow/common/pins.tcl flow/common/outline.tcl $(wildcard $(PNR_HOOKS))
stage_extra_floorplan := flow/common/pdn.tcl flow/common/scan.tcl flow/LEVEL/floorplan.tcl
stage_extra_placed    := flow/common/scan.tcl flow/common/spares.tcl flow/LEVEL/eco.tcl flow/LEVEL/clock.tcl
stage_extra_cts       := flow/common/scan.tcl flow/LEVEL/clock.tcl
stage_extra_routed    := flow/LEVEL/clock.tcl

# Scripts that only some levels have
stage_optional_cts    := flow/LEVEL/clock_balance.tcl
stage_optional_routed := flow/LEVEL/route_step.tcl flow/LEVEL/clock_balance.tcl

stage_scripts = $(call stage_script,$(1),$(script_$(2))) flow/$(1)/setup.tcl $(layout_shared) \
                $(subst LEVEL,$(1),$(stage_extra_$(2))) $(wildcard $(subst LEVEL,$(1),$(stage_optional_$(2))))

# Script of a stage: the shared one, unless the level has its own. The
# top builds its clock structure by a script of its own.
stage_script = $(or $(stage_script_$(1)_$(2)),flow/common/$(2).tcl)
stage_script_mlse_slice_cts := flow/mlse_slice/clock_tree.tcl

# One stage a session: LEVEL, BUILD_DIR and SDC_FILE select the level,
# REVISION the outline and NETLIST the synthesized netlist, and the thread
# count is pinned. $(3) adds variables, $(4) names the log.
pnr_run = cd $(CURDIR) && mkdir -p $(LAYOUT)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(LAYOUT)/$(1) SDC_FILE=$(call layout_sdc,$(1)) \
  REVISION=$(REVISION) NETLIST=$(BUILD)/$(1)/synth.v \
  PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(3) \
  $(PNR) -exit $(call stage_script,$(1),$(2)) > $(LAYOUT)/$(1)/logs/$(2)$(4).log 2>&1 \
  || (tail -n 40 $(LAYOUT)/$(1)/logs/$(2)$(4).log; exit 1)

# ----------------------------------------------------------------------------
# Kit layouts for the merge
# ----------------------------------------------------------------------------

KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SRAM_LEF := $(foreach sram,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32,$(KIT_DIR)/lef/$(sram).lef)
KIT_CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAMs are fakes without a layout, so their cells stay empty
GDS_ALLOW_EMPTY := fake.*

# GDS of the final DEF in folder $(1) of level $(2), with the layouts $(3)
# and LEFs $(4) of the partitions it holds
merge_gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(1)/final.lyt --reference-dir $(1) \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF) $(4) && \
	cd $(CURDIR) && mkdir -p $(1)/logs && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_TOOL) -zz \
	  -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(KIT_CELL_GDS) $(3)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/final.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || (rm -f $(1)/final.gds; tail -n 20 $(1)/logs/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Stages, pictures and checks of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage
define stage_rule
$(LAYOUT)/$(1)/$(2).odb: $(LAYOUT)/$(1)/$(previous_$(2)).odb $(wildcard $(call layout_sdc,$(1))) \
    $(call stage_scripts,$(1),$(2))
	$(call pnr_run,$(1),$(script_$(2)))

$(LAYOUT)/$(1)/$(2).def $(LAYOUT)/$(1)/$(2).v: $(LAYOUT)/$(1)/$(2).odb
endef

# Signal layers of each level's congestion map
congestion_layers_mlse_group  := M2,M3,M4,M5,M6
congestion_layers_mlse_window := M2,M3,M4,M5,M6
congestion_layers_mlse_slice  := M2,M3,M4,M5,M6,M7

# $(1) level, $(2) views or layouts of the partitions it holds
define level_rules
.PHONY: floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) final-$(1) gds-$(1)
.PHONY: picture-$(1) congestion-$(1) check-floorplan-$(1) check-final-$(1)
.PHONY: congestion-$(short_name_$(1))
.PHONY: floorplan-$(short_name_$(1)) place-$(short_name_$(1)) cts-$(short_name_$(1))
.PHONY: groute-$(short_name_$(1)) route-$(short_name_$(1)) final-$(short_name_$(1))
.PHONY: gds-$(short_name_$(1)) picture-$(short_name_$(1))
.PHONY: check-floorplan-$(short_name_$(1)) check-final-$(short_name_$(1))

floorplan-$(1): $(LAYOUT)/$(1)/floorplan.odb
place-$(1):     $(LAYOUT)/$(1)/placed.odb
cts-$(1):       $(LAYOUT)/$(1)/cts.odb
groute-$(1):    $(LAYOUT)/$(1)/groute.odb
route-$(1):     $(LAYOUT)/$(1)/routed.odb
final-$(1):     $(LAYOUT)/$(1)/final.odb
gds-$(1):       $(LAYOUT)/$(1)/final.gds
picture-$(1):   $(LAYOUT)/$(1)/$(1)_placed.png $(LAYOUT)/$(1)/$(1)_final.png
congestion-$(1): $(LAYOUT)/$(1)/$(1)_congestion.png

floorplan-$(short_name_$(1)): floorplan-$(1)
place-$(short_name_$(1)):     place-$(1)
cts-$(short_name_$(1)):       cts-$(1)
groute-$(short_name_$(1)):    groute-$(1)
route-$(short_name_$(1)):     route-$(1)
final-$(short_name_$(1)):     final-$(1)
gds-$(short_name_$(1)):       gds-$(1)
picture-$(short_name_$(1)):   picture-$(1)
congestion-$(short_name_$(1)): congestion-$(1)
check-floorplan-$(short_name_$(1)): check-floorplan-$(1)
check-final-$(short_name_$(1)):     check-final-$(1)

# A missing netlist is made by the synthesis target
$(LAYOUT)/$(1)/floorplan.odb: $(wildcard $(BUILD)/$(1)/synth.v) $(wildcard $(call layout_sdc,$(1))) \
    $(call stage_scripts,$(1),floorplan) $(2)
	@test -f $(BUILD)/$(1)/synth.v || $(MAKE) $(synth_target_$(1))
	$(call pnr_run,$(1),floorplan)

$(LAYOUT)/$(1)/floorplan.def $(LAYOUT)/$(1)/floorplan.v: $(LAYOUT)/$(1)/floorplan.odb

$(LAYOUT)/$(1)/$(1)_%.png: $(LAYOUT)/$(1)/%.def flow/common/picture.tcl flow/$(1)/setup.tcl
	cd $(CURDIR) && LEVEL=$(1) BUILD_DIR=$(LAYOUT)/$(1) REVISION=$(REVISION) STAGE=$$* \
	  PNR_THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(PNR_THREADS) -exit flow/common/picture.tcl \
	  > $(LAYOUT)/$(1)/logs/picture_$$*.log 2>&1 || (tail -n 20 $(LAYOUT)/$(1)/logs/picture_$$*.log; exit 1)

# Map of the global route's track usage, from the guides of a route run
# again on the saved stage
$(LAYOUT)/$(1)/$(1)_congestion.png: $(LAYOUT)/$(1)/groute.odb flow/common/congestion.tcl scripts/congestion_map.py
	$(call pnr_run,$(1),congestion)
	$(PYTHON) scripts/congestion_map.py --layers $(congestion_layers_$(1)) $(LAYOUT)/$(1)/groute.guide $$@

# GDS: the final DEF with the cells' layouts, and those of the partitions
# at the top. The technology file is written beside the DEF, since its
# LEF paths count from the DEF's folder.
# The DEF is written by the final stage's recipe, so make may not see it
# renewed; the database that the recipe names is what the GDS follows
$(LAYOUT)/$(1)/final.gds: $(LAYOUT)/$(1)/final.odb $(LAYOUT)/$(1)/final.def $(3)
	$(call merge_gds,$(LAYOUT)/$(1),$(1),$(3),$(4))

check-floorplan-$(1): $(LAYOUT)/$(1)/placed.def
	$(PYTHON) scripts/check_floorplan.py --revision $(REVISION) --level $(1) --build $(LAYOUT)/$(1)

check-final-$(1): $(LAYOUT)/$(1)/final.def
	$(PYTHON) scripts/check_floorplan.py --revision $(REVISION) --level $(1) --build $(LAYOUT)/$(1) --stage final
endef

# ----------------------------------------------------------------------------
# Views of a routed partition
# ----------------------------------------------------------------------------

# The abstract, then each corner in a session of its own, so that no
# corner's delays reach another corner's view
define partition_views
.PHONY: views-$(1) views-$(short_name_$(1))
views-$(1): $(LAYOUT)/$(1)/$(1)_slow.lib
views-$(short_name_$(1)): views-$(1)

$(LAYOUT)/$(1)/$(1)_slow.lib: $(LAYOUT)/$(1)/final.odb flow/common/views.tcl flow/$(1)/setup.tcl \
    $(layout_shared) $(wildcard $(call layout_sdc,$(1)))
	$(call pnr_run,$(1),views,VIEW=abstract,_abstract)
	$(call pnr_run,$(1),views,VIEW=ff,_fast)
	$(call pnr_run,$(1),views,VIEW=tt,_typical)
	$(call pnr_run,$(1),views,VIEW=ss,_slow)

$(LAYOUT)/$(1)/$(1).lef $(LAYOUT)/$(1)/$(1)_typical.lib $(LAYOUT)/$(1)/$(1)_fast.lib: $(LAYOUT)/$(1)/$(1)_slow.lib
endef

slice_views := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT)/$(p)/$(p)_slow.lib)
slice_gds   := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT)/$(p)/final.gds)
slice_lefs  := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT)/$(p)/$(p).lef)

$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call partition_views,$(p))))
$(eval $(call level_rules,mlse_group,,,))
$(eval $(call level_rules,mlse_window,,,))
$(eval $(call level_rules,mlse_slice,$(slice_views),$(slice_gds),$(slice_lefs)))
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out floorplan,$(LAYOUT_STAGES)),\
  $(eval $(call stage_rule,$(level),$(stage)))))

# ----------------------------------------------------------------------------
# Revision B against revision A
# ----------------------------------------------------------------------------

# The final layouts of both revisions: B's slice keeps A's west, east and
# south pins exactly and its north pins in order, and B's levels keep its
# utilization and channel limits
.PHONY: check-revision
check-revision:
	$(PYTHON) scripts/check_floorplan.py --revision B --build $(BUILD)/revB \
	  --reference $(BUILD) --stage final

# ----------------------------------------------------------------------------
# The floorplan checks against bad cases
# ----------------------------------------------------------------------------

# Each check must refuse its case, and name each broken rule
.PHONY: check-floorplan-case check-revision-case
check-floorplan-case:
	$(PYTHON) scripts/check_floorplan.py --expect-fail --case tests/cases/floorplan_bad

check-revision-case:
	$(PYTHON) scripts/check_floorplan.py --expect-fail --revision B --case tests/cases/revision_bad

# Picture of the top's clock trunk and branches on its final layout
.PHONY: clock-picture-top
clock-picture-top: $(LAYOUT)/mlse_slice/mlse_slice_clock.png

$(LAYOUT)/mlse_slice/mlse_slice_clock.png: $(LAYOUT)/mlse_slice/final.def flow/mlse_slice/clock_picture.tcl \
    flow/mlse_slice/setup.tcl
	cd $(CURDIR) && LEVEL=mlse_slice BUILD_DIR=$(LAYOUT)/mlse_slice REVISION=$(REVISION) \
	  PNR_THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(PNR_THREADS) \
	  -exit flow/mlse_slice/clock_picture.tcl > $(LAYOUT)/mlse_slice/logs/picture_clock.log 2>&1 \
	  || (tail -n 20 $(LAYOUT)/mlse_slice/logs/picture_clock.log; exit 1)
