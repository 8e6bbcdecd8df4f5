export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KIT_DIR = /opt/orfs/flow/platforms/asap7

# DESIGN
export DESIGN_NAME = match_bank
export DESIGN_NICKNAME = match_bank
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/match_bank*.v)) \
                       $(PROJECT_DIR)/rtl/record_ram.v \
                       $(PROJECT_DIR)/rtl/visibility_ram.v \
                       $(PROJECT_DIR)/rtl/reset_retime.v \
                       $(PROJECT_DIR)/rtl/clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/flow/match_bank/flow.sdc
export NUM_CORES = 4

# MACROS
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
