CI_TOP_FLOORPLAN := $(BUILD)/ci/top_floorplan
CI_TILE_LEF := $(CI_TOP_FLOORPLAN)/tsu_tile.lef
CI_TILE_LIB := $(CI_TOP_FLOORPLAN)/tsu_tile_ss.lib
CI_TOP_FLOORPLAN_ODB := $(CI_TOP_FLOORPLAN)/2_1_floorplan.odb

# the database that the top's floorplan checks read
TOP_CHECK_ODB ?= $(CI_TOP_FLOORPLAN_ODB)

# tiles, channels and the tile origin's grid, from the specification's Floorplan
# section and the top floorplan's Outline
TOP_TILES := 8
TOP_MAX_CHANNEL := 12
TOP_TILE_GRID := 8.64 0.192

.PHONY: ci-floorplan-top ci-placed-top check-floorplan-top ci-image

# The routed tile's views come hours into the tile's flow, so CI floorplans the
# top on an abstract of the tile's floorplan. No later stage of the tile moves
# its outline, its pins or its supply straps.
$(CI_TILE_LEF) $(CI_TILE_LIB) &: $(TILE_FLOORPLAN_ODB) scripts/tile_abstract.tcl flow/scripts/liberty.tcl
	mkdir -p $(CI_TOP_FLOORPLAN)/logs
	PLATFORM_DIR=$(TILE_PLATFORM) FLOW_SCRIPTS=flow/scripts TILE_ODB=$(TILE_FLOORPLAN_ODB) VIEWS=$(CI_TOP_FLOORPLAN) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/tile_abstract.tcl 2>&1 \
		| tee $(CI_TOP_FLOORPLAN)/logs/tile_abstract.log

# the top's floorplan stage, with its log and report beside the abstract
$(CI_TOP_FLOORPLAN_ODB): private TOP_BUILD := $(CI_TOP_FLOORPLAN)
$(CI_TOP_FLOORPLAN_ODB): private TILE_LIB_SLOW := $(CI_TILE_LIB)
$(CI_TOP_FLOORPLAN_ODB): private TILE_LIB_FAST := $(CI_TILE_LIB)
$(CI_TOP_FLOORPLAN_ODB): $(TOP_SYNTH_V) $(CI_TILE_LEF) $(CI_TILE_LIB) flow/top/floorplan.tcl flow/top/pdn.tcl \
		flow/top/corner.tcl flow/scripts/liberty.tcl
	$(call top_openroad,floorplan,TOP_SYNTH_V=$(TOP_SYNTH_V) TILE_LEF=$(CI_TILE_LEF) TOP_OUT=$@,$(THREADS))

ci-floorplan-top: $(CI_TOP_FLOORPLAN_ODB)

# supplies and tiles of the top's floorplan
ci-placed-top: $(TOP_CHECK_ODB)
	PLATFORM_DIR=$(TILE_PLATFORM) FLOW_SCRIPTS=flow/scripts CHECK_ODB=$(TOP_CHECK_ODB) MACROS=$(TOP_TILES) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_placed.tcl

# floorplan targets of the top
check-floorplan-top: $(TOP_CHECK_ODB)
	CHECK_ODB=$(TOP_CHECK_ODB) LIMITS=signoff/tsu_top.limits.toml MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
		TILES=$(TOP_TILES) MAX_CHANNEL=$(TOP_MAX_CHANNEL) TILE_GRID='$(TOP_TILE_GRID)' \
		TILE_CHAINS=$$(( $(TILE_CLK_CHAINS) + $(TILE_RING_CHAINS) )) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# a picture of the top's floorplan, drawn without an X server as the IR maps are
ci-image: $(TOP_CHECK_ODB)
	env -u DISPLAY scripts/layout_image $(TOP_CHECK_ODB) 1600 $(BUILD)/ci/images/top_floorplan.png $(THREADS)
