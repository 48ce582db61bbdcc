# ==============================================================================
#  power.mk  Supply feed points of every level for the sign-off runs
# ==============================================================================

# Included by the Makefile after tools.mk and layout.mk, whose pnr_run,
# REVISION and LAYOUT it reads. The points come from the routed top of the
# revision and are committed under signoff/power/, since every sign-off
# configuration includes them (make power-sources REVISION=B).

SOURCES_DIR ?= signoff/power

.PHONY: power-sources

power-sources: $(LAYOUT)/mlse_slice/final.odb flow/common/power_sources.tcl
	$(call pnr_run,mlse_slice,power_sources,SOURCES_DIR=$(SOURCES_DIR))
	@grep '^power_sources:' $(LAYOUT)/mlse_slice/logs/power_sources.log
