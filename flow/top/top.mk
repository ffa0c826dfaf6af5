TOP_BUILD := $(BUILD)/flow_top
TOP_SYNTH_V := $(TOP_BUILD)/1_synth.v
TOP_PLACE_ODB := $(TOP_BUILD)/3_place.odb

TOP_RTL := $(shell jq -r '.files[]' design.json)
TOP_SDC := constraints/tsu_top.func.sdc
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/top/config.mk)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_MAX_ROUTING_LAYER := M7
TOP_CTS_ODB := $(TOP_BUILD)/4_cts.odb
TOP_TRIM_ODB := $(TOP_BUILD)/5_0_trim.odb
TOP_GRT_ODB := $(TOP_BUILD)/5_1_grt.odb
TOP_ROUTE_ODB := $(TOP_BUILD)/6_1_route.odb
TOP_NAMES_ODB := $(TOP_BUILD)/6_2_names.odb
TOP_FINAL_ODB := $(TOP_BUILD)/6_final.odb
TOP_GDS := $(TOP_BUILD)/6_final.gds

TOP_ORFS := $(abspath $(TOP_BUILD)/orfs)
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/tsu_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/tsu_top/base

# the routed tile's own views, one corner a session
TILE_LEF := $(TILE_VIEWS)/tsu_tile.lef
TILE_LIB_SLOW := $(TILE_VIEWS)/tsu_tile_ss.lib
TILE_LIB_FAST := $(TILE_VIEWS)/tsu_tile_ff.lib
TILE_LIB_TYP := $(TILE_VIEWS)/tsu_tile_tt.lib

# clock trees
TOP_CTS_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
TOP_CTS_SPACING := 70
TOP_CTS_REACH := 40
TOP_CTS_ROWS := clk 2.0 ring_clk 4.5
TOP_CTS_BALANCE := 5
TOP_CTS_LEAD := 7
TOP_CLOCK_TARGET := 12
TOP_TRIM_SIZES := $(foreach size,2 3 4f 6f 8 10 12 16f 24,BUFx$(size)_ASAP7_75t_L)
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 10
# The route stage repairs on global routes, which read the routed top's worst
# setup path 17 ps and its worst hold paths (scan inputs at FF) up to 17 ps
# better than extraction, and two loads' slew 6 % under (run 037). A hold
# margin of 25 ps gave 8,137 endpoints to repair, and the repair had not ended
# its first pass after 35 minutes (run 038).
TOP_ROUTE_SETUP_MARGIN := 15
TOP_ROUTE_HOLD_MARGIN := 15
TOP_SLEW_MARGIN := 30
TOP_CLOCK_LIMITS := TOP_LIMIT=15 ADJACENT_LIMIT=20

# post-route repair on extracted parasitics, which the flow's extraction and
# sign-off's read alike to within a few ps; the tiles' registers stand 7 ps after
# the top's mean at SS, so about as far before it at FF (run 038: 16 ps apart)
TOP_ECO_CLOCK_TARGET := 7
TOP_ECO_SETUP_MARGIN := 10
TOP_ECO_HOLD_MARGIN := 10
TOP_ECO_SLEW_MARGIN := 10
# Paths across the tile pins, which flat timing reads worse than the tile views
# (run 041): on the way into a tile, a path with less than TOP_ECO_FLAT_SETUP
# of setup at SS loses its top hold buffers, or takes the low Vt for them and
# for its input buffer the size of TOP_ECO_INPUT_SIZES that gives the most
# setup, while it keeps TOP_ECO_TILE_HOLD_FLOOR of hold at FF. A path with
# less than TOP_ECO_RESIZE_SETUP does the same for each repeater whose output
# slew at SS is above TOP_ECO_RESIZE_SLEW: flat timing read scan_in[88] into
# u_tile4 65.3 ps worse than the stage, behind repeaters with 120 to 180 ps
# slews (run 047).
# Flat timing read the read-data bits up to 32.2 ps worse in setup and 14.6 ps
# worse in hold, and lkup_valid below zero with 34 ps or more here (runs 041,
# 042). The top's registers
# behind a tile output are repaired with TOP_ECO_FLAT_HOLD more hold
# uncertainty (flat timing read u_tile7's results 18 ps worse in hold).
TOP_ECO_FLAT_SETUP := 38
TOP_ECO_TILE_HOLD_FLOOR := 16
TOP_ECO_FLAT_HOLD := 15
TOP_ECO_INPUT_SIZES := BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
TOP_ECO_RESIZE_SETUP := 80
TOP_ECO_RESIZE_SLEW := 60

# routing, clock nets on the two lowest-resistance layers
TOP_CLOCK_LAYERS := M6-M7
TOP_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2
TOP_FILL_CELLS := $(foreach vt,L R,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
# one site wide, so that none straddles a fill cell that the post-route stage keeps
TOP_ECO_FILL_CELLS := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt))
TOP_CELL_GDS := $(foreach vt,L R,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_CELL_LEFS := $(foreach vt,L R,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: top-synth top-views top-floorplan top-place top-cts top-route top-final top-handoff top-clocks top-force

# A stamp is rewritten only when the content of its inputs or settings changes,
# so a stage that depends on it reruns only then.
define top_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum /dev/null $(filter-out top-force,$^); echo '$(1)'; } >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

TOP_THREADS := 8
TOP_ROUTE_THREADS := 12
top_threads = $(TOP_THREADS)

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	threads=$(or $(3),$(top_threads)); \
	TOP_THREADS=$$threads THREADS=$$threads TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_VT='$(TOP_VT)' TOP_DONT_USE='$(TOP_DONT_USE)' TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_BUILD)/reports TILE_LIB=$(TILE_LIB_SLOW) \
	TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) $(2) \
	$(4)openroad -threads $$threads -no_init -no_splash -exit $(if $(findstring /,$(1)),$(1),flow/top/$(1).tcl) 2>&1 \
	| tee $(TOP_BUILD)/logs/$(notdir $(basename $(1))).log
endef

# synthesis
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) constraints/tsu_top.common.sdc flow/top/config.mk top-force
	$(call top_stamp,$(TOP_DONT_USE))

$(TOP_SYNTH_V): $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS)
	threads=$(top_threads); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$$threads DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

top-synth: $(TOP_SYNTH_V)

$(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP) $(TILE_VIEWS)/tsu_tile_ss.insertion: $(TILE_LEF)
	test -f $@

top-views: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)

# floorplan, pins, taps and power grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_SYNTH_V) $(TILE_LEF) $(TILE_LIB_SLOW) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/corner.tcl flow/scripts/liberty.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_openroad,floorplan,TOP_SYNTH_V=$(TOP_SYNTH_V) TILE_LEF=$(TILE_LEF) TOP_OUT=$@)

$(TOP_BUILD)/bumps.stamp: $(TOP_BUILD)/2_1_floorplan.odb flow/top/bumps.tcl top-force
	$(call top_stamp,)

$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/bumps.stamp
	$(call top_openroad,bumps,TOP_IN=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT=$@)

# scan flops
$(TOP_BUILD)/scan_swap.stamp: $(TOP_BUILD)/2_1_floorplan.odb flow/top/scan_swap.tcl flow/top/corner.tcl flow/scripts/liberty.tcl top-force
	$(call top_stamp,$(TOP_VT))

$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/scan_swap.stamp
	$(call top_openroad,scan_swap,TOP_IN=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT=$@)

top-floorplan: $(TOP_BUILD)/2_2_scan_swap.odb $(TOP_BUILD)/bumps.toml

# placement
$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/2_2_scan_swap.odb $(TOP_SDC) constraints/tsu_top.common.sdc \
    $(TILE_LIB_SLOW) flow/top/global_place.tcl flow/top/corner.tcl flow/scripts/liberty.tcl flow/top/parasitics.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(call top_openroad,global_place,TOP_IN=$(TOP_BUILD)/2_2_scan_swap.odb TOP_OUT=$@)

$(TOP_BUILD)/scan_stitch.stamp: $(TOP_BUILD)/3_1_global_place.odb flow/top/scan_stitch.tcl flow/top/corner.tcl flow/scripts/liberty.tcl top-force
	$(call top_stamp,$(TOP_VT))

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/scan_stitch.stamp
	$(call top_openroad,scan_stitch,TOP_IN=$(TOP_BUILD)/3_1_global_place.odb TOP_OUT=$@)

$(TOP_BUILD)/detail_place.stamp: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_SDC) constraints/tsu_top.common.sdc \
    $(TILE_LIB_SLOW) flow/top/detail_place.tcl flow/top/corner.tcl flow/scripts/liberty.tcl flow/top/parasitics.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_PLACE_ODB): $(TOP_BUILD)/detail_place.stamp
	$(call top_openroad,detail_place,TOP_IN=$(TOP_BUILD)/3_2_scan_stitch.odb TOP_OUT=$@)

top-place: $(TOP_PLACE_ODB)

top-force:

# clock trees
$(TOP_BUILD)/cts_tree.stamp: $(TOP_PLACE_ODB) $(TOP_SDC) constraints/tsu_top.common.sdc $(TILE_LIB_SLOW) $(TILE_LIB_FAST) \
    $(TILE_VIEWS)/tsu_tile_ss.insertion flow/top/cts.tcl flow/top/corners.tcl flow/scripts/liberty.tcl flow/top/wire_rc.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_CTS_BUFFER) $(TOP_CTS_SPACING) $(TOP_CTS_REACH) $(TOP_CTS_ROWS) $(TOP_CLOCK_LAYERS))

$(TOP_BUILD)/4_1_cts_tree.odb: $(TOP_BUILD)/cts_tree.stamp
	$(call top_openroad,cts,TOP_IN=$(TOP_PLACE_ODB) TOP_OUT=$@ TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) \
	  TOP_CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) TOP_CTS_SPACING=$(TOP_CTS_SPACING) TOP_CTS_REACH=$(TOP_CTS_REACH) TOP_CTS_ROWS='$(TOP_CTS_ROWS)' \
	  )

# repair at both corners with the trees in place
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/4_1_cts_tree.odb flow/top/cts_repair.tcl flow/top/balance.tcl flow/top/tile_clock.tcl flow/top/corners.tcl flow/scripts/liberty.tcl flow/top/wire_rc.tcl flow/top/timing.tcl \
    $(TILE_VIEWS)/tsu_tile_ss.insertion top-force
	$(call top_stamp,$(TOP_CTS_BUFFER) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_BALANCE) $(TOP_CTS_LEAD) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) \
	  $(TOP_LAYER_ADJUSTMENTS))

$(TOP_CTS_ODB): $(TOP_BUILD)/cts.stamp
	$(call top_openroad,cts_repair,TOP_IN=$(TOP_BUILD)/4_1_cts_tree.odb TOP_OUT=$@ \
	  TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) TOP_CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) TOP_CTS_BALANCE=$(TOP_CTS_BALANCE) TOP_CTS_LEAD=$(TOP_CTS_LEAD) TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  TOP_LAYER_ADJUSTMENTS='$(TOP_LAYER_ADJUSTMENTS)')

# the tile balance of each clock at each corner
define top_clock_report
	failed=0; \
	for corner in ss tt ff; do \
	  TOP_IN=$(1) CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) TOP_VT='$(TOP_VT)' TOP_SDC=$(TOP_SDC) $(TOP_CLOCK_LIMITS) \
	  REPORT=$(TOP_BUILD)/reports/$(2)_clock_$$corner.rpt $(3) \
	  openroad -no_init -no_splash -exit flow/top/clock_report.tcl > $(TOP_BUILD)/logs/$(2)_clock_$$corner.log 2>&1 \
	  || { tail -3 $(TOP_BUILD)/logs/$(2)_clock_$$corner.log; failed=1; }; \
	  cat $(TOP_BUILD)/reports/$(2)_clock_$$corner.rpt; \
	done; \
	test $$failed = 0
endef

top-cts: $(TOP_CTS_ODB)

# strong reset buffers and the trim of the tiles against the top's registers, on a global route
$(TOP_BUILD)/trim.stamp: $(TOP_CTS_ODB) flow/top/trim.tcl flow/top/route_setup.tcl flow/top/balance.tcl flow/top/tile_clock.tcl flow/top/corners.tcl flow/scripts/liberty.tcl \
    flow/top/wire_rc.tcl flow/top/timing.tcl $(TILE_VIEWS)/tsu_tile_ss.insertion top-force
	$(call top_stamp,$(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENTS) $(TOP_CTS_LEAD) $(TOP_CTS_BUFFER) $(TOP_CLOCK_TARGET) $(TOP_TRIM_SIZES))

$(TOP_TRIM_ODB): $(TOP_BUILD)/trim.stamp
	$(call top_openroad,trim,TOP_IN=$(TOP_CTS_ODB) TOP_OUT=$@ TOP_LAYER_ADJUSTMENTS='$(TOP_LAYER_ADJUSTMENTS)' \
	  TOP_CTS_LEAD=$(TOP_CTS_LEAD) TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) TOP_CLOCK_TARGET=$(TOP_CLOCK_TARGET) TOP_TRIM_SIZES='$(TOP_TRIM_SIZES)')

# global route, repair and fill
$(TOP_BUILD)/grt.stamp: $(TOP_TRIM_ODB) flow/top/route.tcl flow/top/route_setup.tcl flow/top/balance.tcl flow/top/tile_clock.tcl flow/top/corners.tcl flow/scripts/liberty.tcl flow/top/wire_rc.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENTS) $(TOP_FILL_CELLS) $(TOP_ROUTE_SETUP_MARGIN) $(TOP_ROUTE_HOLD_MARGIN) $(TOP_SLEW_MARGIN))

$(TOP_GRT_ODB): $(TOP_BUILD)/grt.stamp
	$(call top_openroad,route,TOP_IN=$(TOP_TRIM_ODB) TOP_OUT=$@ TOP_LAYER_ADJUSTMENTS='$(TOP_LAYER_ADJUSTMENTS)' \
	  TOP_FILL_CELLS='$(TOP_FILL_CELLS)' TOP_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
	  TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) TOP_CTS_LEAD=$(TOP_CTS_LEAD))

# detailed route, which must end without a violation
$(TOP_BUILD)/route.stamp: $(TOP_GRT_ODB) flow/scripts/detail_route.tcl top-force
	$(call top_stamp,$(TOP_ROUTE_THREADS))

$(TOP_ROUTE_ODB) $(TOP_BUILD)/6_1_route.def &: $(TOP_BUILD)/route.stamp
	$(call top_openroad,flow/scripts/detail_route.tcl,STAGE_INPUT=$(TOP_GRT_ODB) STAGE_OUTPUT=$(TOP_ROUTE_ODB) \
	  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) REPORT_DIR=$(TOP_BUILD)/reports,$(TOP_ROUTE_THREADS))
	grep -q 'Number of violations = 0\.$$' $(TOP_BUILD)/logs/detail_route.log

# names that the netlist and SPEF readers take back
$(TOP_BUILD)/names.stamp: $(TOP_ROUTE_ODB) flow/top/names.tcl top-force
	$(call top_stamp,)

$(TOP_NAMES_ODB): $(TOP_BUILD)/names.stamp
	$(call top_openroad,names,TOP_IN=$(TOP_ROUTE_ODB) TOP_OUT=$(TOP_NAMES_ODB))

# post-route repair with an incremental route of what it touched, which must end
# without a violation
$(TOP_BUILD)/eco.stamp: $(TOP_NAMES_ODB) flow/top/eco.tcl flow/scripts/eco_route.tcl flow/scripts/until_routed.sh flow/top/balance.tcl flow/top/tile_clock.tcl \
    flow/top/corners.tcl flow/scripts/liberty.tcl flow/top/wire_rc.tcl flow/top/timing.tcl $(TILE_VIEWS)/tsu_tile_ss.insertion \
    $(TOP_SDC) constraints/tsu_top.common.sdc top-force
	$(call top_stamp,$(TOP_ROUTE_THREADS) $(TOP_ECO_CLOCK_TARGET) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) \
	  $(TOP_ECO_SLEW_MARGIN) $(TOP_TRIM_SIZES) $(TOP_ECO_FILL_CELLS) $(TOP_ECO_FLAT_SETUP) $(TOP_ECO_TILE_HOLD_FLOOR) \
	  $(TOP_ECO_FLAT_HOLD) $(TOP_ECO_INPUT_SIZES) $(TOP_ECO_RESIZE_SETUP) $(TOP_ECO_RESIZE_SLEW))

$(TOP_FINAL_ODB) $(TOP_BUILD)/6_final.def &: $(TOP_BUILD)/eco.stamp
	$(call top_openroad,eco,TOP_IN=$(TOP_NAMES_ODB) TOP_OUT=$(TOP_FINAL_ODB) TOP_ECO_CLOCK_TARGET=$(TOP_ECO_CLOCK_TARGET) \
	  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_TRIM_SIZES='$(TOP_TRIM_SIZES)' \
	  TOP_ECO_FILL_CELLS='$(TOP_ECO_FILL_CELLS)' TOP_ECO_FLAT_SETUP=$(TOP_ECO_FLAT_SETUP) \
	  TOP_ECO_TILE_HOLD_FLOOR=$(TOP_ECO_TILE_HOLD_FLOOR) TOP_ECO_FLAT_HOLD=$(TOP_ECO_FLAT_HOLD) \
	  TOP_ECO_INPUT_SIZES='$(TOP_ECO_INPUT_SIZES)' TOP_ECO_RESIZE_SETUP=$(TOP_ECO_RESIZE_SETUP) \
	  TOP_ECO_RESIZE_SLEW=$(TOP_ECO_RESIZE_SLEW),$(TOP_ROUTE_THREADS),flow/scripts/until_routed.sh $(TOP_BUILD)/reports/6_3_eco_restore.txt )
	grep -q 'Number of violations = 0\.$$\|6_3_eco: nothing to route' $(TOP_BUILD)/logs/eco.log

top-route: $(TOP_FINAL_ODB)

# extraction, routed timing and the netlist
$(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v &: $(TOP_FINAL_ODB) flow/top/final.tcl flow/top/corners.tcl flow/scripts/liberty.tcl \
    flow/top/wire_rc.tcl flow/top/timing.tcl $(TOP_SDC) constraints/tsu_top.common.sdc
	$(call top_openroad,final,TOP_IN=$(TOP_FINAL_ODB) TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	  TOP_NETLIST=$(TOP_BUILD)/6_final.v)

# the tile balance of the routed top, a check of its own
top-clocks: $(TOP_BUILD)/6_final.spef
	$(call top_clock_report,$(TOP_FINAL_ODB),6_final,TOP_SPEF=$(TOP_BUILD)/6_final.spef)

# The layer map reads its LEF paths relative to the DEF, so it is written beside
# the DEF, with the tile's abstract among the LEFs.
$(TOP_BUILD)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt $(TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_TECH_LEF) $(TOP_CELL_LEFS) $(abspath $(TILE_LEF)) --reference-dir $(TOP_BUILD)

$(TOP_GDS): $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TILE_GDS)
	klayout -zz -rd design_name=tsu_top -rd in_def=$(TOP_BUILD)/6_final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log
	! grep -q 'ERROR\|WARN' $(TOP_BUILD)/logs/6_gds.log

# The sign-off configuration reads the bumps from a committed copy.
top-final: $(TOP_GDS) $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/bumps.toml
	cmp $(TOP_BUILD)/bumps.toml signoff/tsu_top.bumps.toml \
	  || { echo "signoff/tsu_top.bumps.toml is not the floorplan's: copy $(TOP_BUILD)/bumps.toml there"; exit 1; }

# hand-off views, one corner a session, from the SDC without its driving cell
TOP_HANDOFF := $(TOP_BUILD)/handoff

$(TOP_HANDOFF)/handoff.done: $(TOP_GDS) $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v flow/top/views.tcl flow/scripts/liberty.tcl \
    constraints/tsu_top.func.sdc constraints/tsu_top.shift.sdc constraints/tsu_top.common.sdc
	mkdir -p $(TOP_HANDOFF)/sdc
	cp constraints/tsu_top.func.sdc $(TOP_HANDOFF)/sdc/
	grep -v '^ *set_driving_cell' constraints/tsu_top.common.sdc > $(TOP_HANDOFF)/sdc/tsu_top.common.sdc
	for corner in ss tt ff; do \
	  TOP_IN=$(TOP_FINAL_ODB) TOP_SPEF=$(TOP_BUILD)/6_final.spef TOP_VT='$(TOP_VT)' TILE_VIEWS=$(TILE_VIEWS) \
	  VIEW_SDC=$(TOP_HANDOFF)/sdc/tsu_top.func.sdc VIEW_CORNER=$$corner VIEWS=$(TOP_HANDOFF) \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top/views.tcl \
	    > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	rm -rf $(TOP_HANDOFF)/sdc
	cp $(TOP_GDS) $(TOP_HANDOFF)/tsu_top.gds
	cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/tsu_top.v
	for corner in ss tt ff; do cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/tsu_top_$$corner.spef; done
	cp constraints/tsu_top.func.sdc constraints/tsu_top.shift.sdc constraints/tsu_top.common.sdc $(TOP_HANDOFF)/
	touch $@

top-handoff: $(TOP_HANDOFF)/handoff.done
