export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
# The partitions enter as black boxes through their views, so only the top's own units are read.
export DESIGN_NAME = palisade
export DESIGN_NICKNAME = palisade
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, palisade.v scan_clock_mux.v reset_sync.v reset_retime.v \
                       config_regs.v hit_ports.v retire_seq.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/flow/palisade/flow.sdc
export NUM_CORES = 4

# PARTITIONS
export VIEWS_DIR ?= $(PROJECT_DIR)/build/views
export SYNTH_BLACKBOXES = grouper match_bank
export ADDITIONAL_LEFS = $(VIEWS_DIR)/grouper.lef $(VIEWS_DIR)/match_bank.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/grouper_slow.lib $(VIEWS_DIR)/match_bank_slow.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
