# Build stages from RTL to placement, each redone only when the content of its inputs changes

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SHELL := /bin/bash

# Kit settings, replaceable by a patched copy
KIT_MK ?= $(FLOW_ROOT)/flow/kit.mk
include $(KIT_MK)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_LIST ?= $(FLOW_ROOT)/rtl/files.f
TMOB_BUILD ?= $(FLOW_ROOT)/build/tmob
OPENROAD ?= openroad

FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
CONSTRAINTS := $(FLOW_ROOT)/flow/constraints
ORFS_WORK := $(TMOB_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tmob/base
RTL_FILES = $(shell cd $(FLOW_ROOT) && sed -e 's/\#.*//' $(RTL_LIST) | xargs -r realpath)

export TMOB_BUILD NUM_CORES FLOW_SCRIPTS
export TMOB_FUNC_SDC := $(CONSTRAINTS)/tmob_func.sdc
export TMOB_SHIFT_SDC := $(CONSTRAINTS)/tmob_shift.sdc

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so a
# stage that depends on it reruns on a change of content and never on a touched file.
define content_stamp
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE synth floorplan place check-floorplan check-floorplan-selftest

# OpenROAD stage: name, script, inputs besides the script, settings
define openroad_stage
$(TMOB_BUILD)/$(1).stamp: FORCE $(filter $(TMOB_BUILD)/%,$(3))
	$$(call content_stamp,$(FLOW_SCRIPTS)/$(2) $(FLOW_SCRIPTS)/load.tcl $(KIT_MK) $(3),$(4))

$(TMOB_BUILD)/$(1).odb: $(TMOB_BUILD)/$(1).stamp
	@mkdir -p $(TMOB_BUILD)/logs
	set -eo pipefail; start=$$$$(date +%s); \
	$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/$(2) 2>&1 | tee $(TMOB_BUILD)/logs/$(1).log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TMOB_BUILD)/logs/$(1).log
endef

# Synthesis
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  TMOB_ROOT=$(FLOW_ROOT) RTL_LIST=$(RTL_LIST) KIT_MK=$(KIT_MK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(KIT_DONT_USE)"

$(TMOB_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(KIT_MK),$(KIT_DONT_USE))

$(TMOB_BUILD)/1_synth.v: $(TMOB_BUILD)/synth.stamp
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/tmob/base/synth_stat.txt $(TMOB_BUILD)/1_synth_stat.txt

synth: $(TMOB_BUILD)/1_synth.v

# Scan, floorplan and power grid
$(eval $(call openroad_stage,2_1_scan,scan.tcl,$(TMOB_BUILD)/1_synth.v,))
$(eval $(call openroad_stage,2_2_floorplan,floorplan.tcl,$(TMOB_BUILD)/2_1_scan.odb,))
$(eval $(call openroad_stage,2_floorplan,pdn.tcl,$(TMOB_BUILD)/2_2_floorplan.odb,))

floorplan: $(TMOB_BUILD)/2_floorplan.odb

# Placement
# The target density leaves the placer room to spread cells along the channels.
export PLACE_DENSITY ?= 0.60
$(eval $(call openroad_stage,3_place,place.tcl,$(TMOB_BUILD)/2_floorplan.odb $(TMOB_FUNC_SDC),$(PLACE_DENSITY)))

$(TMOB_BUILD)/reports/3_place.png: $(TMOB_BUILD)/3_place.odb $(FLOW_SCRIPTS)/image.tcl
	IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/image.tcl

place: $(TMOB_BUILD)/3_place.odb $(TMOB_BUILD)/reports/3_place.png

# Floorplan and scan targets on the placed database
CHECK_FLOORPLAN = CHECK_FLOW_SCRIPTS=$(FLOW_SCRIPTS) $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan: $(TMOB_BUILD)/3_place.odb
	CHECK_DATABASE=$< $(CHECK_FLOORPLAN)

# The check must fail on a copy with one macro turned and one pin on the wrong edge.
SELFTEST := $(TMOB_BUILD)/check_selftest
check-floorplan-selftest: $(TMOB_BUILD)/3_place.odb
	@mkdir -p $(SELFTEST)
	DAMAGE_FROM=$< DAMAGE_TO=$(SELFTEST)/3_place_damaged.odb \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/tests/cases/damage_floorplan.tcl
	if CHECK_DATABASE=$(SELFTEST)/3_place_damaged.odb $(CHECK_FLOORPLAN) > $(SELFTEST)/check.log 2>&1; then \
	  cat $(SELFTEST)/check.log; echo "check-floorplan-selftest: FAIL, the damaged database passed"; exit 1; fi
	grep "^MISS" $(SELFTEST)/check.log
	grep -q "^MISS macros: u_data_array.g_bank\[0\].g_word\[0\].u_data_sram.u_macro in column A is R0, not MY" $(SELFTEST)/check.log
	grep -q "^MISS pins: l2_spill_valid is on the north edge, not west" $(SELFTEST)/check.log
	@echo "check-floorplan-selftest: PASS, both faults were found"
