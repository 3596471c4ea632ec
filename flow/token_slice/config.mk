# ORFS synthesis of the token slice
export PLATFORM = asap7
export DESIGN_NAME = token_slice
export DESIGN_NICKNAME = token_slice

# TS_RTL, TS_LANES and TS_FUNC_SDC come from flow/token_slice.mk as absolute paths
export VERILOG_FILES = $(TS_RTL)
export VERILOG_DEFINES = -D MISMI_LANES=$(TS_LANES)
export SDC_FILE = $(TS_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# Macros
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Mapping
# Adders go through ABC instead of the stock FAx1 and HAxp5 map, and ABC
# picks among all three Vt, so that the 8-bit products reach the period. LVT
# comes first because the first Vt gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every unit keeps its module, so that cell names carry the unit they came
# from and the spare clusters can find exp2_unit and importance_unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
