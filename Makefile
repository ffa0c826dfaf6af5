SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := help
# A stage whose check fails leaves no output that a later make would take as done.
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
SIGNOFF_CORES ?= 4
# extra options of the whole sign-off runs, for example --release (make signoff
# SIGNOFF_FLAGS=--release runs both levels against the release bars)
SIGNOFF_FLAGS ?=

include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/checks.mk
-include flow/flat_timing.mk
-include flow/ir.mk
-include flow/handoff.mk
-include flow/ci_floorplan.mk

.PHONY: help model formal ci ci-function-tile ci-function-top ci-early-tile ci-early-top ci-placed-tile tile top signoff \
	signoff-tile signoff-top handoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol model check (Rumur)"
	@echo "make formal    equivalence proofs of the mutants that no test can catch"
	@echo "make tile      tile to GDS and its hand-off views"
	@echo "make top       top to GDS"
	@echo "make signoff   both levels to GDS, the sign-off runs and the own checks"
	@echo "make handoff   the hand-off set of both levels, after make signoff"

model:
	bash model/run_models.sh

formal:
	bash formal/equivalence.sh formal/held_error_enable.patch $(BUILD)/formal/held_error_enable

# function checks of each level
ci-function-tile:
	signoff run signoff/tsu_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/function_tile

ci-function-top:
	signoff run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/ci/function_top

# constraints and taps before routing
ci-early-tile: tile-gpl
	signoff run signoff/tsu_tile.toml --early $(TILE_GPL_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/ci/early_tile

ci-early-top: top-synth
	signoff run signoff/tsu_top.toml --early $(TOP_SYNTH_V) -j $(SIGNOFF_CORES) --out $(BUILD)/ci/early_top

# supplies and macros of the placed tile
ci-placed-tile: tile-gpl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCRIPTS=flow/scripts CHECK_ODB=$(TILE_GPL_ODB) MACROS=0 \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_placed.tcl

ci:
	bash scripts/ci_checks.sh

tile: tile-handoff

top: top-final top-handoff

# whole sign-off runs, the tile's first, since the top's levels check reads it
signoff-tile: tile-handoff
	signoff run signoff/tsu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the tile's run must come first, since the top's levels check reads it
signoff-top: top-final
	signoff run signoff/tsu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	bash scripts/signoff_all.sh

# The hand-off set of both levels: views, layouts, netlists, parasitics, constraints,
# the routed databases and the IR maps at 1.25 times the virus power. The IR maps
# read the activity of the sign-off runs, so make signoff comes first.
HANDOFF := $(BUILD)/handoff

handoff: tile-handoff top-handoff handoff-sdc $(IR_TILES_RPT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tsu_tile/sdc $(HANDOFF)/tsu_top/sdc $(HANDOFF)/ir
	cp $(TILE_HANDOFF)/tsu_tile* $(TILE_FINAL_ODB) $(HANDOFF)/tsu_tile/
	cp $(TOP_HANDOFF)/tsu_top* $(TOP_FINAL_ODB) $(HANDOFF)/tsu_top/
	cp -r $(HANDOFF_SDC_TILE_DIR)/*.sdc $(HANDOFF_SDC_TILE_DIR)/source $(HANDOFF)/tsu_tile/sdc/
	cp -r $(HANDOFF_SDC_TOP_DIR)/*.sdc $(HANDOFF_SDC_TOP_DIR)/source $(HANDOFF)/tsu_top/sdc/
	cp $(BUILD)/ir_tiles/*.png $(BUILD)/ir_tiles/ir_tiles.rpt $(HANDOFF)/ir/
	ls -l $(HANDOFF)/*
