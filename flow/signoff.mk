# Sign-off: the signoff command on the final database and our own checks beside it

SCAN_CHAINS := $(TMOB_BUILD)/reports/scan_chains.txt
SIGNOFF_SUMMARY := $(TMOB_BUILD)/reports/signoff_summary.txt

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

# Full sign-off from the GDS
# Every step runs even after one fails, so that the summary shows all of them. The design
# is signed off only when the command says SIGNOFF PASS and each own check passes.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed
# with the run's record.
SIGNOFF_FLAGS ?=
signoff: final
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) $(TMOB_BUILD)/logs
	@set -o pipefail; failed=0; : > $(SIGNOFF_SUMMARY); \
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(TMOB_BUILD)/logs/signoff.log; \
	verdict=$$(tail -n 1 $(TMOB_BUILD)/logs/signoff.log); \
	echo "signoff run: $$verdict" >> $(SIGNOFF_SUMMARY); \
	case $$verdict in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	step() { \
	  local name=$$1; shift; \
	  if "$$@" 2>&1 | tee $(TMOB_BUILD)/logs/$$name.log; then \
	    echo "$$name: PASS" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "$$name: FAIL, see $(TMOB_BUILD)/logs/$$name.log" >> $(SIGNOFF_SUMMARY); failed=1; \
	  fi; \
	}; \
	step scan-sim $(SCAN_SIM); \
	step reset-xcheck $(RESET_XCHECK); \
	step vt-share $(VT_SHARE); \
	step floorplan env CHECK_DATABASE=$(TMOB_BUILD)/3_place.odb $(CHECK_FLOORPLAN); \
	echo; cat $(SIGNOFF_SUMMARY); \
	if [ $$failed -ne 0 ]; then echo "not signed off"; exit 1; fi; \
	echo "signed off"
