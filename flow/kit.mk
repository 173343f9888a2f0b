# ASAP7 cell lists and layer RC, kept apart so that a kit update can edit them by script

# Views
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF = $(KIT_DIR)/lef/asap7sc7p5t_28_TAG_1x_220121a.lef
KIT_MACRO_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LIBS = asap7sc7p5t_AO_VT_CORNER_nldm_211120.lib.gz asap7sc7p5t_INVBUF_VT_CORNER_nldm_220122.lib.gz \
           asap7sc7p5t_OA_VT_CORNER_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_VT_CORNER_nldm_211120.lib.gz \
           asap7sc7p5t_SEQ_VT_CORNER_nldm_220123.lib
KIT_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib

# Flavours, the first one gives flops and clock buffers
KIT_VT = LVT RVT SLVT

# Cells the tools must not choose
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to the QN flavours.
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Scan twins, plain flop master to scan master with the flavour suffix left as it is
KIT_SCAN_TWINS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3

# Taps
KIT_TAP_CELL = TAPCELL_ASAP7_75t_L
KIT_TAP_DISTANCE = 25

# Layer RC per um, resistance in kohm and capacitance in fF (layer, resistance, capacitance)
KIT_LAYER_RC = \
  M1 7.04175E-02 1e-10 \
  M2 4.62311E-02 1.84542E-01 \
  M3 3.63251E-02 1.53955E-01 \
  M4 2.03083E-02 1.89434E-01 \
  M5 1.93005E-02 1.71593E-01 \
  M6 1.18619E-02 1.76146E-01 \
  M7 1.25311E-02 1.47030E-01

# M8 and M9 carry only the supply mesh. The kit gives them no resistance, which stops the
# drop analysis, so we take the extraction rules' values.
KIT_POWER_LAYER_R = M8 8.4E-03 M9 8.9E-03

# Via resistance in kohm a cut
KIT_VIA_RC = V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03

# Wire estimates before routing, signal on the kit's averaged layer and clock on M5
KIT_SIGNAL_RC = 3.23151E-02 1.73323E-01
KIT_CLOCK_RC = 1.93005E-02 1.71593E-01

export KIT_DIR KIT_TECH_LEF KIT_CELL_LEF KIT_MACRO_LEFS KIT_LIB_DIR KIT_LIBS KIT_MACRO_LIBS
export KIT_VT KIT_DONT_USE KIT_SCAN_TWINS KIT_TAP_CELL KIT_TAP_DISTANCE
export KIT_LAYER_RC KIT_POWER_LAYER_R KIT_VIA_RC KIT_SIGNAL_RC KIT_CLOCK_RC
