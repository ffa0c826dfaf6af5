TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tsu_tile
export DESIGN_NICKNAME = tsu_tile

# sources in the order of the design file, tsu_pkg.sv first
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/tsu_tile.json))
export SDC_FILE = $(TILE_ROOT)/constraints/tsu_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis maps at the slow corner and the core clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_REPEATABLE_BUILD = 1

# Flops and clock buffers take the first Vt. RVT stays in the list because the
# clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map gives FAx1 and HAxp5, which are slow at this clock, and
# synthesis then leaves its own ABC pass to the final mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
