IR_TILE_ACTIVITY ?= $(BUILD)/signoff/tsu_tile/activity/activity.tcl
IR_TOP_ACTIVITY ?= $(BUILD)/signoff/tsu_top/activity/activity.tcl

.PHONY: ir-tiles ir-tiles-dev layout-image

# Neither target builds a database. Each reads what the tile and top flows left.
ir-tiles:
	IR_TILE_ACTIVITY=$(IR_TILE_ACTIVITY) IR_TOP_ACTIVITY=$(IR_TOP_ACTIVITY) scripts/ir_drop --top-odb $(BUILD)/flow_top/6_final.odb \
	  --top-spef $(BUILD)/flow_top/6_final.spef --out $(BUILD)/ir_tiles

# The hand-off takes the report and maps that make signoff left, and runs the
# analysis again only where they are missing or older than what they read.
IR_TILES_RPT := $(BUILD)/ir_tiles/ir_tiles.rpt
$(IR_TILES_RPT): $(BUILD)/flow_top/6_final.odb $(BUILD)/flow_top/6_final.spef $(BUILD)/flow_tile/6_final.odb \
		$(IR_TILE_ACTIVITY) $(IR_TOP_ACTIVITY) scripts/ir_drop scripts/openroad_gui scripts/ir_power.tcl flow/scripts/liberty.tcl scripts/ir_tiles.tcl
	$(MAKE) --no-print-directory ir-tiles || { rm -f $@; exit 1; }

# the placed top, which already has its grid
ir-tiles-dev:
	IR_TILE_ACTIVITY=$(IR_TILE_ACTIVITY) scripts/ir_drop --top-odb $(BUILD)/flow_top/3_place.odb \
	  --out $(BUILD)/ir_tiles_dev

# a picture of a database, the routed top unless told, drawn offscreen
IMAGE_ODB ?= $(BUILD)/flow_top/6_final.odb
IMAGE_WIDTH ?= 1600
IMAGE_PNG ?= $(BUILD)/images/tsu_top_routed.png
layout-image:
	scripts/layout_image $(IMAGE_ODB) $(IMAGE_WIDTH) $(IMAGE_PNG) $(THREADS)
