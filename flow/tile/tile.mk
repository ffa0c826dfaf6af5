FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD := $(BUILD)/flow_tile
TILE_SYNTH_V := $(TILE_BUILD)/1_synth.v
TILE_FLOORPLAN_ODB := $(TILE_BUILD)/2_1_floorplan.odb
TILE_SCAN_ODB := $(TILE_BUILD)/2_2_scan.odb
TILE_GLOBAL_ODB := $(TILE_BUILD)/3_1_place.odb
TILE_GPL_ODB := $(TILE_BUILD)/3_2_stitch.odb
TILE_PLACED_ODB := $(TILE_BUILD)/3_3_detail_place.odb
TILE_CHAIN_MAP := $(TILE_BUILD)/scan_chains.txt
TILE_CTS_ODB := $(TILE_BUILD)/4_cts.odb
TILE_GRT_ODB := $(TILE_BUILD)/5_1_grt.odb
TILE_ROUTE_ODB := $(TILE_BUILD)/5_2_route.odb
TILE_FINAL_ODB := $(TILE_BUILD)/6_final.odb
TILE_FINAL_DEF := $(TILE_BUILD)/6_final.def
TILE_GDS := $(TILE_BUILD)/6_final.gds
TILE_VIEWS := $(TILE_BUILD)/views
TILE_HANDOFF := $(TILE_BUILD)/handoff
TILE_THREADS := 8
# The detailed route alone takes most of the tile's time; it runs on more threads,
# pinned, since a route repeats exactly only at a fixed thread count.
TILE_ROUTE_THREADS := 14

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

# Ports get their buffers once the chains are stitched. Slew and capacitance are
# repaired with a margin at every stage from placement on.
TILE_PORT_BUFFER := BUFx4_ASAP7_75t_R
TILE_SLEW_MARGIN := 30
TILE_CAP_MARGIN := 20

# clock tree and repair
TILE_CTS_BUFFER := BUFx12_ASAP7_75t_L
TILE_CTS_CLUSTER_SIZE := 30
TILE_CTS_CLUSTER_DIAMETER := 40
TILE_SETUP_MARGIN := 20
TILE_HOLD_MARGIN := 10
TILE_HOLD_BUFFER_PERCENT := 50
TILE_HOLD_CELL := BUFx2_ASAP7_75t_R
# hold cells on paths with less setup slack than this (ps) are stepped down
TILE_HOLD_TRIM_SETUP := 200

# routing
TILE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2
# every Vt, because a gap takes a filler of the implant beside it
TILE_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
# After routing only plain fill goes back, since a decap cell under a routed wire
# breaks its spacing.
TILE_ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER,$(cell)_ASAP7_75t_$(vt)))
# The post-route stage repairs only what sign-off would fail. Its margins cover
# the difference between the flow's extraction and sign-off's (1.4 ps of setup,
# none of hold, on the routed tile of run 031).
TILE_ECO_SETUP_MARGIN := 5
TILE_ECO_HOLD_MARGIN := 2
TILE_ECO_SLEW_MARGIN := 5
TILE_ECO_CAP_MARGIN := 0

# layout and views
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_TECH_LEF := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef
TILE_CELL_LEFS := $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_CORNERS := ss tt ff

TILE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tsu_tile.json)

TILE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCRIPTS=flow/scripts \
	TILE_BUILD=$(TILE_BUILD) REPORT_DIR=$(TILE_BUILD)/reports THREADS=$(TILE_THREADS) \
	SDC=constraints/tsu_tile.func.sdc DONT_USE_CELLS='$(TILE_DONT_USE)' \
	MAX_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) PORT_BUFFER=$(TILE_PORT_BUFFER) \
	SLEW_MARGIN=$(TILE_SLEW_MARGIN) CAP_MARGIN=$(TILE_CAP_MARGIN)
TILE_OPENROAD := /usr/bin/time -f '%e s elapsed, %M kB peak' openroad -no_init -no_splash -threads $(TILE_THREADS) -exit

# what the stages source to read the libraries, the SDC and the wire values
TILE_SDC_FILES := constraints/tsu_tile.func.sdc constraints/tsu_tile.common.sdc
TILE_SLOW_SETUP := flow/scripts/timing_setup.tcl flow/scripts/liberty.tcl flow/scripts/wire_rc.tcl $(TILE_SDC_FILES)
TILE_CORNER_SETUP := flow/scripts/corner_setup.tcl flow/scripts/liberty.tcl flow/scripts/wire_rc.tcl $(TILE_SDC_FILES)
TILE_STAGE_REPORT := flow/scripts/report_timing.tcl flow/scripts/report_common.tcl
TILE_CORNER_REPORT := flow/scripts/report_corners.tcl flow/scripts/report_common.tcl

# A stage runs again only when the content of its inputs or its settings change,
# never for a newer date alone.
define tile_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-eco tile-final tile-views tile-handoff \
	check-floorplan size-report FORCE
FORCE:

tile-synth: $(TILE_SYNTH_V)
tile-floorplan: $(TILE_FLOORPLAN_ODB)
tile-gpl: $(TILE_GPL_ODB)
tile-place: $(TILE_PLACED_ODB)
tile-cts: $(TILE_CTS_ODB)
tile-route: $(TILE_ROUTE_ODB)
tile-eco: $(TILE_FINAL_ODB)
tile-final: $(TILE_GDS) $(TILE_BUILD)/6_final.spef
tile-views: $(TILE_VIEWS)/tsu_tile.lef
tile-handoff: $(TILE_HANDOFF)/handoff.done

# Synthesis. The design file is read for its list of sources alone, so edits to its
# bench entries leave the netlist as it is.
$(TILE_BUILD)/1_synth.inputs: $(TILE_RTL) flow/tile/config.mk FORCE
	$(call tile_inputs,$(TILE_DONT_USE) $(TILE_RTL))

$(TILE_SYNTH_V): $(TILE_BUILD)/1_synth.inputs
	rm -rf $(TILE_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
		WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs NUM_CORES=$(TILE_THREADS) \
		DONT_USE_CELLS='$(TILE_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $(TILE_BUILD)/orfs/results/asap7/tsu_tile/base/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/tsu_tile/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt

# floorplan, pins, taps and power grid
$(TILE_BUILD)/2_1_floorplan.inputs: flow/tile/floorplan.tcl flow/scripts/liberty.tcl $(TILE_SYNTH_V) FORCE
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
$(TILE_BUILD)/3_1_place.inputs: flow/scripts/place.tcl $(TILE_SLOW_SETUP) $(TILE_STAGE_REPORT) $(TILE_SCAN_ODB) FORCE
	$(call tile_inputs,$(TILE_PLACE_DENSITY) $(TILE_SLEW_MARGIN) $(TILE_CAP_MARGIN))

$(TILE_GLOBAL_ODB): $(TILE_BUILD)/3_1_place.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_SCAN_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_1_place \
		PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
		$(TILE_OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_1_place.log

# scan chains by location
$(TILE_BUILD)/3_2_stitch.inputs: flow/scripts/scan_stitch.tcl $(TILE_SLOW_SETUP) $(TILE_STAGE_REPORT) $(TILE_GLOBAL_ODB) FORCE
	$(call tile_inputs,$(TILE_CLK_CHAINS) $(TILE_RING_CHAINS) $(TILE_MAX_CHAIN_FLOPS) $(TILE_ASYNC_INPUTS))

$(TILE_GPL_ODB): $(TILE_BUILD)/3_2_stitch.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_GLOBAL_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_2_stitch \
		CLK_CHAINS=$(TILE_CLK_CHAINS) RING_CHAINS=$(TILE_RING_CHAINS) \
		MAX_CHAIN_FLOPS=$(TILE_MAX_CHAIN_FLOPS) ASYNC_INPUTS='$(TILE_ASYNC_INPUTS)' \
		CHAIN_MAP=$(TILE_CHAIN_MAP) \
		$(TILE_OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_2_stitch.log

# legal placement
$(TILE_BUILD)/3_3_detail_place.inputs: flow/scripts/detail_place.tcl flow/scripts/port_buffers.tcl $(TILE_SLOW_SETUP) \
		$(TILE_STAGE_REPORT) $(TILE_GPL_ODB) FORCE
	$(call tile_inputs,$(TILE_PORT_BUFFER) $(TILE_SLEW_MARGIN) $(TILE_CAP_MARGIN))

$(TILE_PLACED_ODB): $(TILE_BUILD)/3_3_detail_place.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_GPL_ODB) STAGE_OUTPUT=$@ STAGE_NAME=3_3_detail_place \
		$(TILE_OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_3_detail_place.log

# clock trees, then repair at both corners
$(TILE_BUILD)/4_cts.inputs: flow/scripts/cts.tcl flow/scripts/repair.tcl flow/scripts/hold_trim.tcl $(TILE_CORNER_SETUP) \
		$(TILE_CORNER_REPORT) $(TILE_PLACED_ODB) FORCE
	$(call tile_inputs,$(TILE_CTS_BUFFER) $(TILE_CTS_CLUSTER_SIZE) $(TILE_CTS_CLUSTER_DIAMETER) \
		$(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_HOLD_BUFFER_PERCENT) $(TILE_SLEW_MARGIN) $(TILE_CAP_MARGIN) \
		$(TILE_HOLD_TRIM_SETUP))

$(TILE_CTS_ODB): $(TILE_BUILD)/4_cts.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_PLACED_ODB) STAGE_OUTPUT=$@ STAGE_NAME=4_cts CLOCK_TREE_BUILT=0 \
		CTS_BUFFER=$(TILE_CTS_BUFFER) CTS_CLUSTER_SIZE=$(TILE_CTS_CLUSTER_SIZE) \
		CTS_CLUSTER_DIAMETER=$(TILE_CTS_CLUSTER_DIAMETER) SETUP_MARGIN=$(TILE_SETUP_MARGIN) \
		HOLD_MARGIN=$(TILE_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(TILE_HOLD_BUFFER_PERCENT) \
		HOLD_TRIM_SETUP=$(TILE_HOLD_TRIM_SETUP) $(TILE_OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_cts.log

# global route, repair and fill
$(TILE_BUILD)/5_1_grt.inputs: flow/scripts/route.tcl flow/scripts/repair.tcl $(TILE_CORNER_SETUP) $(TILE_CORNER_REPORT) \
		$(TILE_CTS_ODB) FORCE
	$(call tile_inputs,$(TILE_LAYER_ADJUSTMENTS) $(TILE_FILL_CELLS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) \
		$(TILE_HOLD_BUFFER_PERCENT) $(TILE_HOLD_CELL) $(TILE_SLEW_MARGIN) $(TILE_CAP_MARGIN))

$(TILE_GRT_ODB): $(TILE_BUILD)/5_1_grt.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_CTS_ODB) STAGE_OUTPUT=$@ CLOCK_TREE_BUILT=1 \
		LAYER_ADJUSTMENTS='$(TILE_LAYER_ADJUSTMENTS)' FILL_CELLS='$(TILE_FILL_CELLS)' \
		SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
		HOLD_BUFFER_PERCENT=$(TILE_HOLD_BUFFER_PERCENT) HOLD_CELL=$(TILE_HOLD_CELL) \
		$(TILE_OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_1_grt.log

# detailed route, which must end without a violation
$(TILE_BUILD)/5_2_route.inputs: flow/scripts/detail_route.tcl $(TILE_GRT_ODB) FORCE
	$(call tile_inputs,$(TILE_ROUTE_THREADS))

$(TILE_ROUTE_ODB): $(TILE_BUILD)/5_2_route.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_GRT_ODB) STAGE_OUTPUT=$(TILE_ROUTE_ODB) THREADS=$(TILE_ROUTE_THREADS) \
		$(subst -threads $(TILE_THREADS),-threads $(TILE_ROUTE_THREADS),$(TILE_OPENROAD)) flow/scripts/detail_route.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_2_route.log
	grep -q 'Number of violations = 0\.$$' $(TILE_BUILD)/logs/5_2_route.log

# Post-route repair of what the routed wires leave over, with an incremental
# route of the nets that it touches. A tile with nothing to repair keeps its
# routes as they are.
$(TILE_BUILD)/6_final.inputs: flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/until_routed.sh flow/scripts/port_buffers.tcl $(TILE_CORNER_SETUP) \
		$(TILE_CORNER_REPORT) $(TILE_ROUTE_ODB) FORCE
	$(call tile_inputs,$(TILE_ECO_FILL_CELLS) $(TILE_ECO_SETUP_MARGIN) $(TILE_ECO_HOLD_MARGIN) \
		$(TILE_ECO_SLEW_MARGIN) $(TILE_ECO_CAP_MARGIN) $(TILE_HOLD_BUFFER_PERCENT) $(TILE_PORT_BUFFER))

$(TILE_FINAL_ODB) $(TILE_FINAL_DEF) &: $(TILE_BUILD)/6_final.inputs
	$(TILE_ENV) STAGE_INPUT=$(TILE_ROUTE_ODB) STAGE_OUTPUT=$(TILE_FINAL_ODB) CLOCK_TREE_BUILT=1 \
		FILL_CELLS='$(TILE_ECO_FILL_CELLS)' \
		SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
		SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) CAP_MARGIN=$(TILE_ECO_CAP_MARGIN) \
		HOLD_BUFFER_PERCENT=$(TILE_HOLD_BUFFER_PERCENT) \
		flow/scripts/until_routed.sh $(TILE_BUILD)/reports/6_1_eco_restore.txt \
		$(TILE_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_1_eco.log
	grep -q 'Number of violations = 0\.$$\|6_1_eco: nothing to route' $(TILE_BUILD)/logs/6_1_eco.log

# extraction, routed timing and the netlist
$(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.v &: $(TILE_FINAL_ODB) flow/scripts/final.tcl $(TILE_CORNER_SETUP) $(TILE_CORNER_REPORT)
	$(TILE_ENV) STAGE_INPUT=$(TILE_FINAL_ODB) STAGE_NAME=6_final CLOCK_TREE_BUILT=1 \
		SPEF_OUTPUT=$(TILE_BUILD)/6_final.spef NETLIST_OUTPUT=$(TILE_BUILD)/6_final.v \
		$(TILE_OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_final.log

# The layer map reads its LEF paths relative to the DEF, so the technology file is
# written beside the DEF.
$(TILE_BUILD)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_TECH_LEF) $(TILE_CELL_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_GDS): $(TILE_FINAL_DEF) $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=tsu_tile -rd in_def=$(TILE_FINAL_DEF) -rd in_files="$(TILE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BUILD)/logs/6_gds.log
	! grep -q 'ERROR\|WARN' $(TILE_BUILD)/logs/6_gds.log

# Views, one corner a session, from the SDC without its driving cell, which
# write_timing_model would otherwise count into every arc.
$(TILE_VIEWS)/tsu_tile.lef: $(TILE_FINAL_ODB) $(TILE_BUILD)/6_final.spef flow/scripts/views.tcl flow/scripts/liberty.tcl \
		constraints/tsu_tile.func.sdc constraints/tsu_tile.common.sdc
	mkdir -p $(TILE_VIEWS)/sdc
	cp constraints/tsu_tile.func.sdc $(TILE_VIEWS)/sdc/
	grep -v '^ *set_driving_cell' constraints/tsu_tile.common.sdc > $(TILE_VIEWS)/sdc/tsu_tile.common.sdc
	for corner in $(TILE_CORNERS); do \
		PLATFORM_DIR=$(TILE_PLATFORM) FLOW_SCRIPTS=flow/scripts STAGE_INPUT=$(TILE_FINAL_ODB) SPEF=$(TILE_BUILD)/6_final.spef \
		VIEW_SDC=$(TILE_VIEWS)/sdc/tsu_tile.func.sdc VIEW_CORNER=$$corner VIEWS=$(TILE_VIEWS) \
		$(TILE_OPENROAD) flow/scripts/views.tcl > $(TILE_BUILD)/logs/7_views_$$corner.log 2>&1 || exit 1; \
	done

# ASAP7 has one set of extraction rules, so each corner's SPEF is the same file.
$(TILE_HANDOFF)/handoff.done: $(TILE_VIEWS)/tsu_tile.lef $(TILE_GDS) $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE_VIEWS)/tsu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/tsu_tile_$(corner).lib) $(TILE_HANDOFF)/
	cp $(TILE_GDS) $(TILE_HANDOFF)/tsu_tile.gds
	cp $(TILE_BUILD)/6_final.v $(TILE_HANDOFF)/tsu_tile.v
	for corner in $(TILE_CORNERS); do cp $(TILE_BUILD)/6_final.spef $(TILE_HANDOFF)/tsu_tile_$$corner.spef; done
	cp constraints/tsu_tile.func.sdc constraints/tsu_tile.shift.sdc constraints/tsu_tile.common.sdc $(TILE_HANDOFF)/
	touch $@

# floorplan and scan targets on the placed tile
check-floorplan: $(TILE_GPL_ODB)
	CHECK_ODB=$(TILE_GPL_ODB) LIMITS=signoff/tsu_tile.limits.toml \
		MAX_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) TILE_UTILIZATION=$(TILE_UTILIZATION) \
		TILE_ASPECT=$(TILE_ASPECT) CLK_CHAINS=$(TILE_CLK_CHAINS) RING_CHAINS=$(TILE_RING_CHAINS) \
		MAX_CHAIN_FLOPS=$(TILE_MAX_CHAIN_FLOPS) \
		$(TILE_OPENROAD) scripts/check_floorplan.tcl

# instances, Vt shares and chain lengths of the final databases
size-report:
	TILE_SYNTH=$(TILE_SYNTH_V) TILE_FINAL=$(TILE_FINAL_ODB) TILE_CHAINS=$(TILE_CHAIN_MAP) \
		TOP_SYNTH=$(TOP_SYNTH_V) TOP_FINAL=$(TOP_BUILD)/6_final.odb TOP_CHAINS=$(TOP_BUILD)/reports/scan_chains.txt \
		$(TILE_OPENROAD) scripts/size_report.tcl
