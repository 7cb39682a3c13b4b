# ORFS synthesis of furlong_tile (ASAP7)

export DESIGN_NAME = furlong_tile
export DESIGN_NICKNAME = furlong_tile
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/common/rtl.mk
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/furlong_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Plain gates instead of the platform's FA/HA cells, and no generic ABC pass
# before the Liberty mapping: the stock adder map and pre-mapping gave slow
# arithmetic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_REPEATABLE_BUILD = 1
