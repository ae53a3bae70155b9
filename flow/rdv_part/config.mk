RDV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rdv_part
export DESIGN_NICKNAME = rdv_part

# SOURCES
PART_RTL ?= $(RDV_ROOT)/rtl/lib/rdv_sram_way.sv \
            $(RDV_ROOT)/rtl/lib/rdv_clock_gate.sv \
            $(RDV_ROOT)/rtl/lib/rdv_march.sv \
            $(sort $(wildcard $(RDV_ROOT)/rtl/part/*.sv))
export VERILOG_FILES = $(PART_RTL)
export SDC_FILE = $(RDV_ROOT)/flow/sdc/rdv_part_flow.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# WC maps at the slow corner. The empty adder map and -noabc leave the
# adders and comparators to ABC, which maps them for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT = $(RDV_ROOT)/flow/common/synth.tcl
