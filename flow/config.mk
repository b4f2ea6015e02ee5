# Hebe-RCU flow settings

DESIGN = hebe_rcu
BUILD_DIR = build
PYTHON ?= python3

# Platform
KIT_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The specification names LVT and SLVT, with at most 28% SLVT cells.
ASAP7_USE_VT = LVT SLVT
CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
MACROS = fakeregfile_64x64 fakeregfile_32x46
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
# These expand when a recipe runs, so they see the copy that make platform has just written.
# The register files have one typical view, which serves every corner under a 10% derate.
LIB_SS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib)) $(MACRO_LIBS)
LIB_TT = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_*.lib)) $(MACRO_LIBS)
LIB_FF = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_FF_*.lib)) $(MACRO_LIBS)
SETUP_CORNER = SS

# Cells
# Every register must be DFFHQNx1, so that the scan swap to SDFHx1 is one for one.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L

# Synthesis
# Map to LVT alone and leave SLVT to timing repair, which keeps it well under the specification's 28%.
# The adder map and the generic ABC pass are left out, because FAx1 chains cost a large ASAP7 block 160 ps.
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).synth.v
SYNTH_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib))
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
SYNTH_CLOCK_PS = 1176
SYNTH_ABC_LOAD_FF = 3.9
SYNTH_ABC_SCRIPT = +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c

# Constraints
# The flow reads FUNC_SDC with ::scan_en_free set to 1, so that repair sees the shift paths too.
FUNC_SDC = constraints/func.sdc
