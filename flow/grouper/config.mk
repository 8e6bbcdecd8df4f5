export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = grouper
export DESIGN_NICKNAME = grouper
export PLATFORM = asap7
REVISION ?= base
export VERILOG_FILES = $(PROJECT_DIR)/rtl/revision_$(REVISION).vh \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/grouper*.v)) \
                       $(PROJECT_DIR)/rtl/reset_retime.v \
                       $(PROJECT_DIR)/rtl/clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/flow/grouper/flow.sdc
export NUM_CORES = 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# A revision include defines its macro for the files after it, which slang sees only when they form one unit.
export SYNTH_SLANG_ARGS = --single-unit
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
