# ORFS synthesis of mismi_sae with token_slice as a black box
export DESIGN_NAME = mismi_sae
export DESIGN_NICKNAME = mismi_sae
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/mismi_sae.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Slice views
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_SS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/mismi_sae/canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SKIP_REPORT_METRICS = 1
