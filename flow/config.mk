# ==============================================================================
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ==============================================================================
# Only synthesis runs in OpenROAD-flow-scripts. flow.mk passes PROJECT_ROOT,
# RTL_FILES, SCAN_LANES and DONT_USE_CELLS on the command line.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME        = skipper_rsu
export DESIGN_NICKNAME    = skipper_rsu
export PLATFORM           = asap7

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = SCAN_LANES $(SCAN_LANES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/skipper_rsu.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The platform's default corner is the fast one. LVT comes first, so flops,
# tie cells and clock buffers are LVT and SLVT serves the critical paths.
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT

# The SRAM ships one typical view, which serves every corner.
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The platform's full and half adder cells are slow at this size. Without
# them, adders are built from the Kogge-Stone map and ABC's speed script.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Flat, with the hierarchy's names kept in every register name.
export SYNTH_HIERARCHICAL = 0
