# Layout stages after placement: scan chains, clock trees, routing, final database and hand-off views

REPORTS := $(TMOB_BUILD)/reports

.PHONY: stitch

# Scan chains and port buffers
$(eval $(call openroad_stage,3_1_stitch,scan_stitch.tcl,$(TMOB_BUILD)/3_place.odb $(TMOB_FUNC_SDC),))

stitch: $(TMOB_BUILD)/3_1_stitch.odb
