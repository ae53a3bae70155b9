RDV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rdv_top
export DESIGN_NICKNAME = rdv_top

# SOURCES
# The partition's RTL is read for its ports only: it is a hardened block
# here, kept as a black box.
TOP_RTL ?= $(sort $(wildcard $(RDV_ROOT)/rtl/lib/*.sv)) \
           $(sort $(wildcard $(RDV_ROOT)/rtl/part/*.sv)) \
           $(sort $(wildcard $(RDV_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(RDV_ROOT)/flow/sdc/rdv_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export HARDENED_BLOCKS = rdv_part

# The way SRAM's Liberty is read only so that the partition's SRAM wrapper,
# which the black box leaves unused, still elaborates.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# As for the partition. The west and east strips keep their modules, so
# that cell names follow the units.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT = $(RDV_ROOT)/flow/common/synth.tcl
