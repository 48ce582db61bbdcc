# ==============================================================================
#  equiv.mk  Equivalence of a level's netlist against its RTL
# ==============================================================================

# $(call run_equiv,LEVEL,NETLIST,FOLDER) proves NETLIST equal to the RTL of
# LEVEL in functional mode (scan_en held at 0). The checker refuses paths
# through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. The reference and the
# netlist both lose scan_out, which the RTL ties low and the layout
# stitches, and the netlist loses the physical cells that have no function.
# The synthesis stages of the level guide the search.

EQUIV_WALL_S ?= 1800

define run_equiv
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence of $(2) against the RTL of $(1) (log in $(3)/equiv.log)"
	@$(SYNTH) ref --top $(1) $(foreach library,$(SYNTH_LIBS),--lib $(library)) \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out --findings $(3)/in/ref.findings \
	  -o $(3)/in/ref.v $(FILES_$(1)) > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	@python3 tools/netlist_copy.py --remove-port scan_out \
	  --drop-cells 'TAPCELL_*' --drop-cells 'FILLER*' --drop-cells 'DECAP*' $(2) $(3)/in/net.v
	@if [ -d $(BUILD)/$(1)/stages ]; then cp -r $(BUILD)/$(1)/stages $(3)/in/stages; fi
	@python3 tools/equiv_job.py --top $(1) $$([ -d $(3)/in/stages ] && echo --hints in/stages) --clock clk $(foreach clock,$(EXTRA_CLOCKS_$(1)),--clock $(clock)) \
	  --constant scan_en=0 --wall $(EQUIV_WALL_S) --findings $(3)/in/ref.findings \
	  $(foreach library,$(SYNTH_LIBS),--lib $(library)) > $(3)/job.yaml
	@cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv.log || tail -5 equiv.log; exit $$status
endef
