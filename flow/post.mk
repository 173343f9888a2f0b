# Layout stages after placement: scan chains, clock trees, routing, final database and hand-off views

export TMOB_CLOCK_REPORT := $(FLOW_ROOT)/scripts/clock_report.tcl
TIMING_SUMMARY := $(FLOW_SCRIPTS)/timing_summary.tcl

.PHONY: stitch cts

# Scan chains and port buffers
$(eval $(call openroad_stage,3_1_stitch,scan_stitch.tcl,$(TMOB_BUILD)/3_place.odb $(TMOB_FUNC_SDC),))

stitch: $(TMOB_BUILD)/3_1_stitch.odb

# Clock trees and repair
export CTS_SETUP_MARGIN ?= 0
export CTS_HOLD_MARGIN ?= 10
$(eval $(call openroad_stage,4_cts,cts.tcl,$(TMOB_BUILD)/3_1_stitch.odb $(TMOB_FUNC_SDC) $(TIMING_SUMMARY) \
  $(TMOB_CLOCK_REPORT),$(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN)))

cts: $(TMOB_BUILD)/4_cts.odb
