# Bank top synthesis, with the lane as a hardened block
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
LANE_BUILD_DIR ?= $(PROJECT_ROOT)/build/flow/mimo_lane

export DESIGN_NAME = mimo_bank
export PLATFORM = asap7
export BUILD_DIR ?= $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)
export WORK_HOME = $(BUILD_DIR)/orfs

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The update engine's shift-and-add loops unroll past slang's default limit
export SYNTH_SLANG_ARGS = --unroll-limit=100000
export SDC_FILE = $(PROJECT_ROOT)/constraints/mimo_bank.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The lane is placed eight times as a hardened block, so synthesis keeps it
# a black box. Its timing model stays out of synthesis: slang gives the black
# box the RTL's local parameters, which a Liberty cell doesn't have. The
# staging and tap-store macros come from the platform.
export SYNTH_BLACKBOXES = mimo_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/mimo_bank/canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(LANE_BUILD_DIR)/mimo_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Flops come from the first flavour, LVT. The clock cells are named in the
# tree script (SLVT).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Keep every module as hierarchy, so that cell names carry their module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The kit's full and half adder cells are slow at SS. Left as plain gates,
# the adders are mapped by ABC's delay script, which builds faster carry
# logic, and Yosys's own ABC pass is skipped ahead of it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
