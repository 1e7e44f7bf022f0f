# fbc synthesis settings

export FBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = fbc
export DESIGN_NICKNAME = fbc
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(FBC_ROOT)/rtl/*.sv))
export SDC_FILE = $(FBC_ROOT)/constraints/fbc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

# Map at the slow corner. The first Vt named gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to the generic mapping and run ABC once, after the flops are
# mapped, because the stock full-adder map and the early ABC pass both gave
# slow arithmetic at 800 MHz on this kit.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Fine clock gates ahead of flop mapping
export SYNTH_SCRIPT = $(FBC_ROOT)/flow/synth.tcl
export FBC_CLOCK_GATE_MIN_FLOPS = 8
