# Layout stages after placement: scan chains, clock trees, routing, final database and hand-off views

export TMOB_CLOCK_REPORT := $(FLOW_ROOT)/scripts/clock_report.tcl
TIMING_SUMMARY := $(FLOW_SCRIPTS)/timing_summary.tcl
ENDPOINT_SLACKS := $(FLOW_SCRIPTS)/endpoint_slacks.tcl
REPORTS := $(TMOB_BUILD)/reports
VIEWS := $(TMOB_BUILD)/views

.PHONY: stitch cts grt route timing-eco flavour-swap final views clock-report-selftest

# Scan chains and port buffers
$(eval $(call openroad_stage,3_1_stitch,scan_stitch.tcl,$(TMOB_BUILD)/3_place.odb $(TMOB_FUNC_SDC),))

stitch: $(TMOB_BUILD)/3_1_stitch.odb

# Clock trees and repair
export CTS_SETUP_MARGIN ?= 0
export CTS_HOLD_MARGIN ?= 10
$(eval $(call openroad_stage,4_cts,cts.tcl,$(TMOB_BUILD)/3_1_stitch.odb $(TMOB_FUNC_SDC) $(TIMING_SUMMARY) \
  $(TMOB_CLOCK_REPORT),$(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN)))

cts: $(TMOB_BUILD)/4_cts.odb

# Global route, judged before the detailed route starts
# The margins cover the clock estimate's error at the registers, 6.8 ps standard deviation
# against extraction in run full-2, twice over for the two ends of a path.
export GRT_SETUP_MARGIN ?= 10
export GRT_HOLD_MARGIN ?= 15
$(eval $(call openroad_stage,5_1_grt,global_route.tcl,$(TMOB_BUILD)/4_cts.odb $(TMOB_FUNC_SDC) $(TIMING_SUMMARY) $(ENDPOINT_SLACKS),\
  $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN)))

grt: $(TMOB_BUILD)/5_1_grt.odb

# Detailed route and fill
# The router's result depends on its thread count, so the count is pinned apart from NUM_CORES.
export ROUTE_THREADS ?= 14
$(eval $(call openroad_stage,5_route,route.tcl,$(TMOB_BUILD)/5_1_grt.odb,$(ROUTE_THREADS)))

route: $(TMOB_BUILD)/5_2_route_repair.odb

# Repair of the markers left at the router's pass cap
$(eval $(call openroad_stage,5_2_route_repair,route_repair.tcl,$(TMOB_BUILD)/5_route.odb,$(ROUTE_THREADS)))

# Timing repair on the routed block
# Setup, hold, slew and register clock pins on extracted parasitics, then a detailed route.
# The setup margin covers the step from the resizer's figures on the
# changed nets to their extracted wires. ECO_ROUTE=all routes every net again from its global
# route, and ECO_ROUTE=changed only the changed ones. The kit-update ECO runs the same stage
# on the frozen block with its own name, input and edits.
export ECO_STAGE ?= 5_3_timing_eco
export ECO_INPUT ?= $(TMOB_BUILD)/5_2_route_repair.odb
export ECO_EDIT_SCRIPT ?=
ECO_EDIT_INPUTS ?=
export ECO_PARASITICS ?= spef
export ECO_ROUTE ?= all
export TIMING_ECO_SETUP_MARGIN ?= 5
export TIMING_ECO_HOLD_MARGIN ?= 5
export TIMING_ECO_CLOCK_SLEW ?= 60
export KIT_RCX_RULES ?= $(KIT_DIR)/rcx_patterns.rules
$(eval $(call openroad_stage,$(ECO_STAGE),timing_eco.tcl,$(ECO_INPUT) $(ECO_EDIT_SCRIPT) $(ECO_EDIT_INPUTS) $(KIT_RCX_RULES) \
  $(TMOB_FUNC_SDC) $(TIMING_SUMMARY),\
  $(ROUTE_THREADS) $(ECO_PARASITICS) $(ECO_ROUTE) $(TIMING_ECO_SETUP_MARGIN) $(TIMING_ECO_HOLD_MARGIN) $(TIMING_ECO_CLOCK_SLEW)))

timing-eco: $(TMOB_BUILD)/$(ECO_STAGE).odb

# Flavour swaps on the routed block
# What the repair stage's route leaves is closed by swaps between the flavours of one
# footprint, which keep every wire, on the repair stage's own extraction. The 1 ps margins
# cover the step from this flow's timing to sign-off's, which read the same worst setup slack
# (-12.2 ps) on run full-4.
export SWAP_STAGE := $(ECO_STAGE)_vt
export FLAVOUR_SWAP_SETUP_MARGIN ?= 1
export FLAVOUR_SWAP_HOLD_MARGIN ?= 1
# Every SRAM read path keeps 80 ps of setup slack at SS (design review 10).
export FLAVOUR_SWAP_SRAM_MARGIN ?= 80
$(TMOB_BUILD)/$(ECO_STAGE).spef: $(TMOB_BUILD)/$(ECO_STAGE).odb ;
$(eval $(call openroad_stage,$(SWAP_STAGE),flavour_swap.tcl,$(TMOB_BUILD)/$(ECO_STAGE).odb \
  $(TMOB_BUILD)/$(ECO_STAGE).spef $(TMOB_FUNC_SDC) $(TIMING_SUMMARY),\
  $(FLAVOUR_SWAP_SETUP_MARGIN) $(FLAVOUR_SWAP_HOLD_MARGIN) $(FLAVOUR_SWAP_SRAM_MARGIN) $(TIMING_ECO_CLOCK_SLEW)))

flavour-swap: $(TMOB_BUILD)/$(SWAP_STAGE).odb

# Final database, parasitics and reports
# Assigned rather than defaulted, since the kit-update level's sub-make inherits the exported
# value of the frozen level.
export FINAL_INPUT := $(TMOB_BUILD)/$(SWAP_STAGE).odb
$(eval $(call openroad_stage,6_final,final.tcl,$(FINAL_INPUT) $(KIT_RCX_RULES) $(TMOB_FUNC_SDC) \
  $(TIMING_SUMMARY) $(ENDPOINT_SLACKS) $(TMOB_CLOCK_REPORT),))

$(TMOB_BUILD)/6_final.v $(TMOB_BUILD)/6_final.def $(TMOB_BUILD)/6_final.sdc $(TMOB_BUILD)/6_final.spef \
  $(TMOB_BUILD)/6_final.lef: $(TMOB_BUILD)/6_final.odb ;

# GDS
# KLayout reads the DEF with the platform's layer map and technology file, whose LEF paths
# count from the DEF's folder, and takes the cells from the kit's GDS as instances. The
# SRAMs have no layout and stay empty cells.
KIT_CELL_LEFS = $(foreach vt,$(KIT_VT),$(subst TAG,$(subst VT,,$(vt)),$(KIT_CELL_LEF)))
KIT_CELL_GDS = $(foreach vt,$(KIT_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(TMOB_BUILD)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(FLOW_ROOT)/flow/kit.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --reference-dir $(TMOB_BUILD)

$(TMOB_BUILD)/6_final.gds: $(TMOB_BUILD)/6_final.def $(TMOB_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tmob -rd in_def=$< \
	  -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(TMOB_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TMOB_BUILD)/logs/6_gds.log

# Layout picture
$(REPORTS)/6_final.png: $(TMOB_BUILD)/6_final.odb $(FLOW_SCRIPTS)/image.tcl
	IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/image.tcl

# Setup slack after extraction against global route, endpoint by endpoint
$(REPORTS)/6_final_correlation.rpt: $(TMOB_BUILD)/6_final.odb $(FLOW_ROOT)/scripts/slack_correlation.tcl
	tclsh $(FLOW_ROOT)/scripts/slack_correlation.tcl $(REPORTS)/5_1_grt_endpoints.txt \
	  $(REPORTS)/6_final_endpoints.txt $@

final: $(TMOB_BUILD)/6_final.odb $(TMOB_BUILD)/6_final.gds $(REPORTS)/6_final.png $(REPORTS)/6_final_correlation.rpt

# Hand-off views
# Each Liberty view is written in a session with only its own corner loaded, because with
# both loaded the fast view takes the slow clock-to-output times.
VIEW_CORNERS = slow fast

$(VIEWS)/tmob_%.lib: $(TMOB_BUILD)/6_final.odb $(TMOB_BUILD)/6_final.spef $(FLOW_SCRIPTS)/views.tcl \
  $(FLOW_SCRIPTS)/port_report.tcl $(TMOB_FUNC_SDC)
	@mkdir -p $(@D)
	set -o pipefail; VIEW_CORNER=$* $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/views.tcl 2>&1 | tee $(TMOB_BUILD)/logs/views_$*.log

$(VIEWS)/tmob.%: $(TMOB_BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tmob_$(corner).lib) \
  $(foreach kind,gds lef v spef sdc,$(VIEWS)/tmob.$(kind))

# Clock report check
# The report must fail on a copy of the tree database in which one port register is
# clocked four buffers late.
CLOCK_SELFTEST := $(TMOB_BUILD)/clock_selftest
clock-report-selftest: $(TMOB_BUILD)/4_cts.odb
	@mkdir -p $(CLOCK_SELFTEST)
	DAMAGE_FROM=$< DAMAGE_TO=$(CLOCK_SELFTEST)/4_cts_damaged.odb \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/tests/cases/skew_port_register.tcl
	if CLOCK_DATABASE=$(CLOCK_SELFTEST)/4_cts_damaged.odb $(OPENROAD) -no_init -exit $(TMOB_CLOCK_REPORT) \
	  > $(CLOCK_SELFTEST)/report.log 2>&1; then \
	  cat $(CLOCK_SELFTEST)/report.log; echo "clock-report-selftest: FAIL, the damaged database passed"; exit 1; fi
	grep "^MISS clk" $(CLOCK_SELFTEST)/report.log
	@echo "clock-report-selftest: PASS, the late port register was found"
