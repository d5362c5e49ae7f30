# Shard synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/flow_shard/sources.mk

# Design and kit
export DESIGN_NAME = flow_shard
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SHARD_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow_shard.sdc
export SIGNOFF_MODE = func
export SCAN_ENABLE_FREE = 1

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Slow corner, LVT first
# The first flavour gives the flops and clock buffers, and SLVT is left to the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
# The stock adder map (FAx1, HAxp5) is slow at this period, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# Flat netlist
export SYNTH_HIERARCHICAL = 0
