# ORFS synthesis of furlong, with furlong_tile as a black box (ASAP7)

export DESIGN_NAME = furlong
export DESIGN_NICKNAME = furlong
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/common/rtl.mk
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/synth_top/clocks.sdc
export SYNTH_HDL_FRONTEND = slang

# The tile is hardened on its own and placed as a macro
export SYNTH_BLACKBOXES = furlong_tile

# SRAM macros
SRAMS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_REPEATABLE_BUILD = 1
