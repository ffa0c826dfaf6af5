TOP_BUILD := $(BUILD)/flow_top
TOP_SYNTH_V := $(TOP_BUILD)/1_synth.v
TOP_PLACE_ODB := $(TOP_BUILD)/3_place.odb

TOP_RTL := $(shell jq -r '.files[]' design.json)
TOP_SDC := constraints/tsu_top.func.sdc
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/top/config.mk)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_MAX_ROUTING_LAYER := M7

TOP_ORFS := $(abspath $(TOP_BUILD)/orfs)
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/tsu_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/tsu_top/base

# the routed tile's own views, one corner a session
TILE_LEF := $(TILE_VIEWS)/tsu_tile.lef
TILE_LIB_SLOW := $(TILE_VIEWS)/tsu_tile_ss.lib
TILE_LIB_FAST := $(TILE_VIEWS)/tsu_tile_ff.lib
TILE_LIB_TYP := $(TILE_VIEWS)/tsu_tile_tt.lib

.PHONY: top-synth top-views top-floorplan top-place top-force

# A stamp is rewritten only when the content of its inputs or settings changes,
# so a stage that depends on it reruns only then.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum /dev/null $(filter-out top-force,$^); echo '$(1)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# 6 threads while the tile flow runs, THREADS after it
top_threads = $$(pgrep -f 'flow_til[e]' >/dev/null && echo 6 || echo $(THREADS))

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	threads=$(top_threads); \
	TOP_THREADS=$$threads TOP_VT='$(TOP_VT)' TOP_DONT_USE='$(TOP_DONT_USE)' TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_BUILD)/reports TILE_LIB=$(TILE_LIB_SLOW) $(2) \
	openroad -threads $$threads -no_init -no_splash -exit flow/top/$(1).tcl 2>&1 \
	| tee $(TOP_BUILD)/logs/$(1).log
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

$(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP): $(TILE_LEF)
	test -f $@

top-views: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)

# floorplan, pins, taps and power grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_SYNTH_V) $(TILE_LEF) $(TILE_LIB_SLOW) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/corner.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_openroad,floorplan,TOP_SYNTH_V=$(TOP_SYNTH_V) TILE_LEF=$(TILE_LEF) TOP_OUT=$@)

$(TOP_BUILD)/bumps.stamp: $(TOP_BUILD)/2_1_floorplan.odb flow/top/bumps.tcl top-force
	$(call top_stamp,)

$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/bumps.stamp
	$(call top_openroad,bumps,TOP_IN=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT=$@)

# scan flops
$(TOP_BUILD)/scan_swap.stamp: $(TOP_BUILD)/2_1_floorplan.odb flow/top/scan_swap.tcl flow/top/corner.tcl top-force
	$(call top_stamp,$(TOP_VT))

$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/scan_swap.stamp
	$(call top_openroad,scan_swap,TOP_IN=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT=$@)

top-floorplan: $(TOP_BUILD)/2_2_scan_swap.odb $(TOP_BUILD)/bumps.toml

# placement
$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/2_2_scan_swap.odb $(TOP_SDC) constraints/tsu_top.common.sdc \
    $(TILE_LIB_SLOW) flow/top/global_place.tcl flow/top/corner.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(call top_openroad,global_place,TOP_IN=$(TOP_BUILD)/2_2_scan_swap.odb TOP_OUT=$@)

$(TOP_BUILD)/scan_stitch.stamp: $(TOP_BUILD)/3_1_global_place.odb flow/top/scan_stitch.tcl flow/top/corner.tcl top-force
	$(call top_stamp,$(TOP_VT))

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/scan_stitch.stamp
	$(call top_openroad,scan_stitch,TOP_IN=$(TOP_BUILD)/3_1_global_place.odb TOP_OUT=$@)

$(TOP_BUILD)/detail_place.stamp: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_SDC) constraints/tsu_top.common.sdc \
    $(TILE_LIB_SLOW) flow/top/detail_place.tcl flow/top/corner.tcl flow/top/timing.tcl top-force
	$(call top_stamp,$(TOP_VT) $(TOP_DONT_USE) $(TOP_MAX_ROUTING_LAYER))

$(TOP_PLACE_ODB): $(TOP_BUILD)/detail_place.stamp
	$(call top_openroad,detail_place,TOP_IN=$(TOP_BUILD)/3_2_scan_stitch.odb TOP_OUT=$@)

top-place: $(TOP_PLACE_ODB)

top-force:
