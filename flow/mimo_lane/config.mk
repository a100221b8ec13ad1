# Lane partition synthesis
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = mimo_lane
export PLATFORM = asap7
export BUILD_DIR ?= $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)
export WORK_HOME = $(BUILD_DIR)/orfs

# Only the lane's own files, so that a change of the spine's RTL leaves the
# hardened lane as it is
export VERILOG_FILES = $(RTL_DIR)/mimo_pkg.sv $(RTL_DIR)/mimo_lane.sv \
                      $(RTL_DIR)/mimo_lane_filter.sv $(RTL_DIR)/mimo_lane_error.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/mimo_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Flops and clock buffers come from the first flavour, LVT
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
