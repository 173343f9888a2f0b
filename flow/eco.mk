# Kit-update ECO on the frozen block
# The frozen block's final database goes through the timing repair stage again under the
# updated kit, with the banned cells swapped first, in a build folder of its own.

ECO_BUILD := $(abspath $(TMOB_BUILD)/../tmob_eco)
KIT_SWAP_MAP := $(KIT_UPDATE)/swap_map.tcl

.PHONY: eco eco-views kit-swap-map kit-swap-check

$(KIT_SWAP_MAP): $(FLOW_ROOT)/scripts/kit_swap_map.py $(FLOW_ROOT)/scripts/kit_update.py $(KIT_UPDATE_FILES)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $< --kit-update $(KIT_UPDATE) $@

kit-swap-map: $(KIT_SWAP_MAP)

# Each entry must equal its banned master over every input row, and the check must fail on
# a copy of the map with two pins of one entry swapped.
kit-swap-check: $(KIT_SWAP_MAP)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(FLOW_ROOT)/scripts/kit_swap_check.py --kit-update $(KIT_UPDATE) $<
	if FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(FLOW_ROOT)/scripts/kit_swap_check.py --kit-update $(KIT_UPDATE) \
	  --corrupt OA211x2_ASAP7_75t_R $< > $(KIT_UPDATE)/kit_swap_check_selftest.log 2>&1; then \
	  cat $(KIT_UPDATE)/kit_swap_check_selftest.log; echo "kit-swap-check: FAIL, the corrupted map passed"; exit 1; fi
	grep "^FAIL OA211x2_ASAP7_75t_R" $(KIT_UPDATE)/kit_swap_check_selftest.log

# The swap changes about half the nets, so the repair takes global-route parasitics. Its
# setup margin of 15 ps covers the step from the global-route estimate to extraction at 95%
# of the endpoints (5% quantile -13.6 ps, 1% -20.8 ps, run route-timing-4); the flavour-swap
# stage after the route takes the rest.
ECO_MAKE = $(MAKE) --no-print-directory TMOB_BUILD=$(ECO_BUILD) KIT_MK=$(KIT_UPDATE)/kit.mk \
  ECO_STAGE=5_4_kit_eco ECO_INPUT=$(TMOB_BUILD)/6_final.odb ECO_EDIT_SCRIPT=$(FLOW_SCRIPTS)/kit_eco_edits.tcl \
  ECO_PARASITICS=global_route TIMING_ECO_SETUP_MARGIN=15 \
  KIT_SWAP_MAP=$(KIT_SWAP_MAP) KIT_SWAP_REPORT=$(ECO_BUILD)/reports/5_4_kit_swap.rpt \
  KIT_BANNED_CELLS=$(KIT_UPDATE)/banned_cells.txt \
  ECO_EDIT_INPUTS="$(FLOW_SCRIPTS)/kit_swap.tcl $(KIT_SWAP_MAP) $(KIT_UPDATE)/banned_cells.txt"

# Reference for equivalence
# The frozen netlist holds banned masters, which the updated Liberty lacks, so sign-off reads
# it with a gate model of each, built from the kit's Liberty function.
$(ECO_BUILD)/frozen_netlist.v: $(FLOW_ROOT)/scripts/banned_models.py $(TMOB_BUILD)/6_final.v $(KIT_UPDATE)/banned_cells.txt
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $< --flow-home $(FLOW_HOME) $(TMOB_BUILD)/6_final.v $(KIT_UPDATE)/banned_cells.txt $@

eco: $(TMOB_BUILD)/6_final.odb $(KIT_UPDATE_FILES) $(KIT_SWAP_MAP) $(ECO_BUILD)/frozen_netlist.v
	@mkdir -p $(ECO_BUILD)/reports
	$(ECO_MAKE) $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/6_final.png

eco-views: eco
	$(ECO_MAKE) views

# Hold at every input port in the ECO's views, with ideal input edges, at least 0 ps (release
# 1.1). The check must fail on a copy of the slow view's report in which one timed port's
# slack is set to -1.0 ps, and name that port.
PORT_HOLD := python3 $(FLOW_ROOT)/scripts/port_hold.py
ECO_PORT_REPORTS = $(ECO_BUILD)/views/tmob_slow.ports.rpt $(ECO_BUILD)/views/tmob_fast.ports.rpt
PORT_HOLD_SELFTEST := $(ECO_BUILD)/port_hold_selftest

.PHONY: eco-port-hold eco-port-hold-selftest
eco-port-hold: eco-views
	$(PORT_HOLD) $(ECO_PORT_REPORTS)

eco-port-hold-selftest: eco-views
	rm -rf $(PORT_HOLD_SELFTEST) && mkdir -p $(PORT_HOLD_SELFTEST)
	set -e; port=$$(grep -m1 -E '^[^#].* -?[0-9]+\.[0-9]+$$' $(ECO_BUILD)/views/tmob_slow.ports.rpt | cut -d' ' -f1); \
	test -n "$$port"; \
	awk -v port="$$port" '$$1 == port { $$2 = "-1.0" } { print }' $(ECO_BUILD)/views/tmob_slow.ports.rpt \
	  > $(PORT_HOLD_SELFTEST)/tmob_slow.ports.rpt; \
	if $(PORT_HOLD) $(PORT_HOLD_SELFTEST)/tmob_slow.ports.rpt $(ECO_BUILD)/views/tmob_fast.ports.rpt \
	  > $(PORT_HOLD_SELFTEST)/check.log; then \
	  cat $(PORT_HOLD_SELFTEST)/check.log; echo "eco-port-hold-selftest: FAIL, the damaged report passed"; exit 1; fi; \
	cat $(PORT_HOLD_SELFTEST)/check.log; \
	grep -qF "MISS $$port -1.0 ps" $(PORT_HOLD_SELFTEST)/check.log
	@echo "eco-port-hold-selftest: PASS, the damaged port was found"

# Extracted capacitance of two nets of the frozen block, with the installed rules (the
# frozen block's final SPEF) and with the updated ones (the ECO stage's extraction ahead of
# any edit): one net routed only on M2 to M5, and one mostly on M6 and M7.
.PHONY: eco-net-cap
eco-net-cap: eco
	NET_CAP_DATABASE=$(TMOB_BUILD)/6_final.odb NET_CAP_BEFORE=$(TMOB_BUILD)/6_final.spef \
	  NET_CAP_AFTER=$(ECO_BUILD)/5_4_kit_eco_before.spef NET_CAP_REPORT=$(ECO_BUILD)/reports/net_cap.rpt \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/net_cap.tcl
	cat $(ECO_BUILD)/reports/net_cap.rpt
