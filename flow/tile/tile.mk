FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD := $(BUILD)/flow_tile
TILE_SYNTH_V := $(TILE_BUILD)/1_synth.v
TILE_FLOORPLAN_ODB := $(TILE_BUILD)/2_1_floorplan.odb
TILE_SCAN_ODB := $(TILE_BUILD)/2_2_scan.odb
TILE_GLOBAL_ODB := $(TILE_BUILD)/3_1_place.odb
TILE_GPL_ODB := $(TILE_BUILD)/3_2_stitch.odb
TILE_PLACED_ODB := $(TILE_BUILD)/3_3_detail_place.odb
TILE_CHAIN_MAP := $(TILE_BUILD)/scan_chains.txt
TILE_THREADS := 8

# DFFHQx4 has no scan twin. The platform sets this list itself, so it goes on the
# command line, whole.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
TILE_UTILIZATION := 58
TILE_ASPECT := 1.5
TILE_TAP_DISTANCE := 25
TILE_MAX_ROUTING_LAYER := M6

# placement
TILE_PLACE_DENSITY := 0.66

# scan
TILE_CLK_CHAINS := 20
TILE_RING_CHAINS := 1
TILE_MAX_CHAIN_FLOPS := 250
TILE_ASYNC_INPUTS := rst_n ring_rst_n

TILE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tsu_tile.json)

TILE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCRIPTS=flow/scripts \
	TILE_BUILD=$(TILE_BUILD) REPORT_DIR=$(TILE_BUILD)/reports THREADS=$(TILE_THREADS) \
	SDC=constraints/tsu_tile.func.sdc DONT_USE_CELLS='$(TILE_DONT_USE)' \
	MAX_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER)
TILE_OPENROAD := /usr/bin/time -f '%e s elapsed, %M kB peak' openroad -no_init -no_splash -threads $(TILE_THREADS) -exit

# A stage runs again only when the content of its inputs or its settings change,
# never for a newer date alone.
define tile_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tile-synth tile-floorplan tile-gpl tile-place check-floorplan size-report FORCE
FORCE:

tile-synth: $(TILE_SYNTH_V)
tile-floorplan: $(TILE_FLOORPLAN_ODB)
tile-gpl: $(TILE_GPL_ODB)
tile-place: $(TILE_PLACED_ODB)

# synthesis
$(TILE_BUILD)/1_synth.inputs: $(TILE_RTL) designs/tsu_tile.json flow/tile/config.mk FORCE
	$(call tile_inputs,$(TILE_DONT_USE))

$(TILE_SYNTH_V): $(TILE_BUILD)/1_synth.inputs
	rm -rf $(TILE_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
		WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs NUM_CORES=$(TILE_THREADS) \
		DONT_USE_CELLS='$(TILE_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $(TILE_BUILD)/orfs/results/asap7/tsu_tile/base/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/tsu_tile/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt

# floorplan, pins, taps and power grid
$(TILE_BUILD)/2_1_floorplan.inputs: flow/tile/floorplan.tcl flow/scripts/libraries.tcl $(TILE_SYNTH_V) FORCE
	$(call tile_inputs,$(TILE_UTILIZATION) $(TILE_ASPECT) $(TILE_TAP_DISTANCE))

$(TILE_FLOORPLAN_ODB): $(TILE_BUILD)/2_1_floorplan.inputs
	$(TILE_ENV) TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_ASPECT=$(TILE_ASPECT) \
		TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
		$(TILE_OPENROAD) flow/tile/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/2_1_floorplan.log

# scan flops
$(TILE_BUILD)/2_2_scan.inputs: flow/scripts/scan_swap.tcl $(TILE_FLOORPLAN_ODB) FORCE
	$(call tile_inputs)

$(TILE_SCAN_ODB): $(TILE_BUILD)/2_2_scan.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_FLOORPLAN_ODB) STAGE_OUTPUT=$@ \
		$(TILE_OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(TILE_BUILD)/logs/2_2_scan.log

# global placement and design repair
$(TILE_BUILD)/3_1_place.inputs: flow/scripts/place.tcl flow/scripts/timing_setup.tcl \
		flow/scripts/report_timing.tcl constraints/tsu_tile.func.sdc constraints/tsu_tile.common.sdc \
		$(TILE_SCAN_ODB) FORCE
	$(call tile_inputs,$(TILE_PLACE_DENSITY))

$(TILE_GLOBAL_ODB): $(TILE_BUILD)/3_1_place.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_SCAN_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_1_place \
		PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
		$(TILE_OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_1_place.log

# scan chains by location
$(TILE_BUILD)/3_2_stitch.inputs: flow/scripts/scan_stitch.tcl $(TILE_GLOBAL_ODB) FORCE
	$(call tile_inputs,$(TILE_CLK_CHAINS) $(TILE_RING_CHAINS) $(TILE_MAX_CHAIN_FLOPS) $(TILE_ASYNC_INPUTS))

$(TILE_GPL_ODB): $(TILE_BUILD)/3_2_stitch.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_GLOBAL_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_2_stitch \
		CLK_CHAINS=$(TILE_CLK_CHAINS) RING_CHAINS=$(TILE_RING_CHAINS) \
		MAX_CHAIN_FLOPS=$(TILE_MAX_CHAIN_FLOPS) ASYNC_INPUTS='$(TILE_ASYNC_INPUTS)' \
		CHAIN_MAP=$(TILE_CHAIN_MAP) \
		$(TILE_OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_2_stitch.log

# legal placement
$(TILE_BUILD)/3_3_detail_place.inputs: flow/scripts/detail_place.tcl $(TILE_GPL_ODB) FORCE
	$(call tile_inputs)

$(TILE_PLACED_ODB): $(TILE_BUILD)/3_3_detail_place.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_GPL_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_3_detail_place \
		$(TILE_OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_3_detail_place.log

# floorplan and scan targets on the placed tile
check-floorplan: $(TILE_GPL_ODB)
	CHECK_ODB=$(TILE_GPL_ODB) LIMITS=signoff/tsu_tile.limits.toml \
		MAX_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) TILE_UTILIZATION=$(TILE_UTILIZATION) \
		TILE_ASPECT=$(TILE_ASPECT) CLK_CHAINS=$(TILE_CLK_CHAINS) RING_CHAINS=$(TILE_RING_CHAINS) \
		MAX_CHAIN_FLOPS=$(TILE_MAX_CHAIN_FLOPS) \
		$(TILE_OPENROAD) scripts/check_floorplan.tcl

size-report: $(TILE_SYNTH_V) $(TILE_PLACED_ODB)
	TILE_SYNTH=$(TILE_SYNTH_V) TILE_PLACED=$(TILE_PLACED_ODB) \
		TOP_SYNTH=$(TOP_SYNTH_V) TOP_PLACED=$(TOP_PLACE_ODB) \
		$(TILE_OPENROAD) scripts/size_report.tcl
