# ==============================================================================
#  power.mk  Workload activity and static IR drop of each level
# ==============================================================================

# Included by the Makefile after tools.mk and layout.mk, whose LEVELS,
# FILES_mlse_slice, BENCH_TOP, BENCH_FILES, MACRO_MODELS, CELL_MODELS,
# REVISION and LAYOUT it reads (make ir-drop LEVEL=mlse_group). The top
# takes the powers of the partitions' runs, so the partitions go first.
# Every failure, a missing input or a share exceeded, exits non-zero.

BUILD         ?= build
PNR           ?= laypnr
VERILATOR     ?= verilator
REVISION      ?= A
IR_LAYOUT     := $(or $(LAYOUT),$(BUILD))
IR_DIR        ?= $(BUILD)/ir$(if $(filter-out A,$(REVISION)),/rev$(REVISION))
IR_THREADS    ?= 4

# Feed pitch along the top's M7 straps (um), and a share of the supply (%)
# that replaces the level's limit when set
IR_FEED_PITCH ?= 21.6
IR_SHARE_PCT  ?=

.PHONY: ir-drop ir-drop-all ir-drop-bad ir-workload

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The RTL bench runs the workload once and dumps every signal. Each level's
# netlist later plays the dump's values at its own ports.
IR_BENCH_DIR := $(BUILD)/ir/bench
IR_VCD       := $(IR_BENCH_DIR)/workload.vcd
IR_WORKLOAD  ?= +test=workload
IR_PERIOD_NS ?= 1.25

define ir_dump_module
`timescale 1ns/1ps
module ir_workload_dump;
  $(BENCH_TOP) bench ();
  initial begin
    $$dumpfile("$(IR_VCD)");
    $$dumpvars(0);
  end
endmodule
endef
export ir_dump_module

ir-workload: $(IR_VCD)

$(IR_VCD): $(FILES_mlse_slice) $(BENCH_FILES) $(MACRO_MODELS) design.json tools/power.mk
	rm -rf $(IR_BENCH_DIR) && mkdir -p $(IR_BENCH_DIR)
	printf '%s\n' "$$ir_dump_module" > $(IR_BENCH_DIR)/dump.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace \
	  -j $(IR_THREADS) --top-module ir_workload_dump --Mdir $(IR_BENCH_DIR)/obj -o sim \
	  $(FILES_mlse_slice) $(MACRO_MODELS) $(BENCH_FILES) $(CELL_MODELS) $(IR_BENCH_DIR)/dump.sv \
	  > $(IR_BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(IR_BENCH_DIR)/build.log; exit 1)
	cd $(CURDIR) && $(IR_BENCH_DIR)/obj/sim $(IR_WORKLOAD) +period_ns=$(IR_PERIOD_NS) \
	  > $(IR_BENCH_DIR)/workload.log 2>&1; \
	grep -q '^BENCH PASS' $(IR_BENCH_DIR)/workload.log \
	  || (tail -n 20 $(IR_BENCH_DIR)/workload.log; rm -f $@; exit 1)

# ------------------------------------------------------------------------------
# Static IR drop of one level
# ------------------------------------------------------------------------------

# Scopes of each level's instances in the dump
ir_dut := ir_workload_dump/bench/dut
ir_scopes_mlse_group  := $(foreach group,0 1 2 3,$(ir_dut)/u_group$(group))
ir_scopes_mlse_window := $(ir_dut)/u_window
ir_scopes_mlse_slice  := $(ir_dut)

ir_partition_power_mlse_slice := $(IR_DIR)/mlse_group/instance_power.txt \
                                 $(IR_DIR)/mlse_window/instance_power.txt

# $(1) level, $(2) output folder, $(3) share of the supply or empty. The
# run is a subshell of its own, so that runs can be chained.
ir_run = ( cd $(CURDIR) && mkdir -p $(2) && rm -f $(2)/ir_drop.rpt && \
  LEVEL=$(1) BUILD_DIR=$(IR_LAYOUT)/$(1) REVISION=$(REVISION) SDC_FILE=constraints/$(1)_func.sdc PNR_THREADS=$(IR_THREADS) \
  IR_DIR=$(2) IR_VCD=$(IR_VCD) IR_SCOPES="$(ir_scopes_$(1))" IR_LIMITS=signoff/$(1).limits.toml \
  IR_FEED_PITCH=$(IR_FEED_PITCH) IR_SHARE_PCT=$(3) IR_PARTITION_POWER="$(ir_partition_power_$(1))" \
  $(PNR) -exit tools/ir_drop.tcl > $(2)/ir_drop.log 2>&1; status=$$?; \
  if [ -f $(2)/ir_drop.rpt ]; then cat $(2)/ir_drop.rpt; else tail -n 20 $(2)/ir_drop.log; fi; \
  exit $$status )

ir-drop: $(IR_VCD)
	@test -n "$(filter $(LEVEL),$(LEVELS))" || { echo "ir-drop: LEVEL must be one of $(LEVELS)"; exit 1; }
	@$(call ir_run,$(LEVEL),$(IR_DIR)/$(LEVEL),$(IR_SHARE_PCT))

# Partitions first, since the top takes their powers
ir-drop-all: $(IR_VCD)
	@$(foreach level,mlse_group mlse_window mlse_slice,\
	  $(call ir_run,$(level),$(IR_DIR)/$(level),$(IR_SHARE_PCT)) &&) true

# A group judged against a share of 0.1% must fail
ir-drop-bad: $(IR_VCD)
	@if $(call ir_run,mlse_group,$(IR_DIR)/bad,0.1); then \
	  echo "ir-drop-bad: the check passed a share of 0.1%"; exit 1; \
	else echo "ir-drop-bad: the check refused a share of 0.1%, as it must"; fi
