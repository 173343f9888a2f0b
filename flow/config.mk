# Synthesis settings for ORFS; the later stages are our own scripts

TMOB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_LIST ?= $(TMOB_ROOT)/rtl/files.f
KIT_MK ?= $(TMOB_ROOT)/flow/kit.mk
include $(KIT_MK)

# Design
export PLATFORM = asap7
export DESIGN_NAME = tmob
export VERILOG_FILES = $(shell cd $(TMOB_ROOT) && sed -e 's/\#.*//' $(RTL_LIST) | xargs -r realpath)
export SDC_FILE = $(TMOB_ROOT)/flow/constraints/tmob_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Library corner and flavours
export CORNER = WC
export ASAP7_USE_VT = $(KIT_VT)

# Mapping
# The stock adder map (FAx1, HAxp5) is slow at this size, and a second ABC pass before
# the Liberty mapping only loses structure, so we leave both out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
