export DESIGN_NAME = tsu_top
export DESIGN_NICKNAME = tsu_top
export PLATFORM = asap7

TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES = $(addprefix $(TOP_REPO)/,$(shell jq -r '.files[]' $(TOP_REPO)/design.json))
export SDC_FILE = $(TOP_REPO)/constraints/tsu_top.func.sdc

# synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map gives ripple chains of HAxp5 that miss the clock by
# 0.5 ns in the 32-bit counters, so adders are left to the final mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flops and clock buffers take LVT as in the tiles. RVT holds the clock gate
# that the wrapper instantiates. SLVT is left to the tiles.
export ASAP7_USE_VT = LVT RVT

# the tiles are hardened apart and placed as macros
export SYNTH_BLACKBOXES = tsu_tile
