# Sign-off: the signoff command on the final database and our own checks beside it

SCAN_CHAINS := $(TMOB_BUILD)/reports/scan_chains.txt

.PHONY: signoff scan-sim reset-xcheck vt-share scan-sim-selftest reset-xcheck-selftest vt-share-selftest

# Own checks
# The floorplan check reads the placed database, where the outline's 52% utilization is
# defined, since fill covers the final core.
SCAN_SIM = $(FLOW_ROOT)/scripts/scan_shift.sh --work $(TMOB_BUILD)/scan_shift $(TMOB_BUILD)/6_final.v $(SCAN_CHAINS)
RESET_XCHECK = $(FLOW_ROOT)/scripts/reset_xcheck.sh --work $(TMOB_BUILD)/reset_xcheck
VT_SHARE = env VT_DATABASE=$(TMOB_BUILD)/6_final.odb $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/vt_share.tcl

scan-sim: $(TMOB_BUILD)/6_final.v
	$(SCAN_SIM)

reset-xcheck:
	$(RESET_XCHECK)

vt-share: $(TMOB_BUILD)/6_final.odb
	$(VT_SHARE)

# Self-tests
# Each check must fail on a damaged input: chain 5 with two SI nets swapped, an RTL copy
# whose snoop pipeline keeps one valid bit out of reset, and a limit of 0% SLVT.
scan-sim-selftest: $(TMOB_BUILD)/6_final.v
	if $(FLOW_ROOT)/scripts/scan_shift.sh --work $(TMOB_BUILD)/scan_shift_selftest --swap-chain 5 \
	  $< $(SCAN_CHAINS) > $(TMOB_BUILD)/scan_shift_selftest.log 2>&1; then \
	  cat $(TMOB_BUILD)/scan_shift_selftest.log; echo "scan-sim-selftest: FAIL, the broken chain passed"; exit 1; fi
	grep "^MISS" $(TMOB_BUILD)/scan_shift_selftest.log
	test "$$(grep -c '^MISS' $(TMOB_BUILD)/scan_shift_selftest.log)" -eq 1
	grep -q "^MISS chain 5 " $(TMOB_BUILD)/scan_shift_selftest.log
	@echo "scan-sim-selftest: PASS, chain 5 alone was found short"

XCHECK_SELFTEST := $(TMOB_BUILD)/reset_xcheck_selftest
reset-xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST) && mkdir -p $(XCHECK_SELFTEST)/rtl
	cp $(FLOW_ROOT)/rtl/*.sv $(XCHECK_SELFTEST)/rtl/
	sed -i '/^ *s4_valid_q <= 1.b0;$$/d' $(XCHECK_SELFTEST)/rtl/tmob_snoop.sv
	! cmp -s $(FLOW_ROOT)/rtl/tmob_snoop.sv $(XCHECK_SELFTEST)/rtl/tmob_snoop.sv
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^rtl/|$(XCHECK_SELFTEST)/rtl/|' $(RTL_LIST) > $(XCHECK_SELFTEST)/files.f
	if $(FLOW_ROOT)/scripts/reset_xcheck.sh --work $(XCHECK_SELFTEST) --rtl-list $(XCHECK_SELFTEST)/files.f \
	  > $(XCHECK_SELFTEST)/check.log 2>&1; then \
	  cat $(XCHECK_SELFTEST)/check.log; echo "reset-xcheck-selftest: FAIL, the unreset copy passed"; exit 1; fi
	grep "^MISS" $(XCHECK_SELFTEST)/check.log
	grep -q "^MISS snoop_rsp_valid " $(XCHECK_SELFTEST)/check.log
	@echo "reset-xcheck-selftest: PASS, the unknown snoop response was found"

vt-share-selftest: $(TMOB_BUILD)/6_final.odb
	if VT_DATABASE=$< VT_LIMIT_PCT=0 $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/vt_share.tcl \
	  > $(TMOB_BUILD)/vt_share_selftest.log 2>&1; then \
	  cat $(TMOB_BUILD)/vt_share_selftest.log; echo "vt-share-selftest: FAIL, a 0% limit passed"; exit 1; fi
	grep "^vt_share: FAIL" $(TMOB_BUILD)/vt_share_selftest.log
	@echo "vt-share-selftest: PASS"

# Full sign-off from the GDS, at both levels
# Every step runs even after one fails, so that the summary shows all of them. A level is
# signed off only when the command says SIGNOFF PASS and each own check passes.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed
# with the run's record. The reset check reads the RTL and the floorplan check the placed
# database, which the ECO leaves as they are, so they run at the first level only.
SIGNOFF_FLAGS ?=

# Level: name, configuration, build folder, further own steps
define signoff_level
	@mkdir -p $(3)/reports $(3)/logs
	@set -o pipefail; failed=0; summary=$(3)/reports/signoff_summary.txt; : > $$summary; \
	$(SIGNOFF) run $(2) -j $(NUM_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(3)/logs/signoff.log; \
	verdict=$$(tail -n 1 $(3)/logs/signoff.log); \
	echo "signoff run: $$verdict" >> $$summary; \
	case $$verdict in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	step() { \
	  local name=$$1; shift; \
	  if "$$@" 2>&1 | tee $(3)/logs/$$name.log; then \
	    echo "$$name: PASS" >> $$summary; \
	  else \
	    echo "$$name: FAIL, see $(3)/logs/$$name.log" >> $$summary; failed=1; \
	  fi; \
	}; \
	step scan-sim $(FLOW_ROOT)/scripts/scan_shift.sh --work $(3)/scan_shift $(3)/6_final.v $(SCAN_CHAINS); \
	step vt-share env VT_DATABASE=$(3)/6_final.odb $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/vt_share.tcl; \
	$(4) \
	echo; echo "$(1):"; cat $$summary; \
	if [ $$failed -ne 0 ]; then echo "$(1): not signed off"; exit 1; fi; \
	echo "$(1): signed off"
endef

.PHONY: signoff-tmob signoff-eco

signoff-tmob: final
	$(call signoff_level,tmob,$(CONFIG),$(TMOB_BUILD),\
	  step reset-xcheck $(RESET_XCHECK); step floorplan env CHECK_DATABASE=$(TMOB_BUILD)/3_place.odb $(CHECK_FLOORPLAN);)

signoff-eco: eco eco-views
	$(call signoff_level,tmob_eco,signoff/tmob_eco.toml,$(ECO_BUILD),\
	  step check-banned $(CHECK_BANNED) $(ECO_BUILD)/6_final.v $(KIT_UPDATE)/banned_cells.txt; \
	  step port-hold $(PORT_HOLD) $(ECO_PORT_REPORTS);)

signoff:
	$(MAKE) --no-print-directory -k signoff-tmob signoff-eco
