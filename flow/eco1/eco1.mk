# ECO 1 on the routed top of release 1.0: the patched RTL is synthesized, the
# changed registers' cones are put into the released database, and the result
# is routed incrementally and signed off with release 1.0's tile.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL_PATCH := eco/eco1/rtl.patch
ECO1_BENCH_PATCH := eco/eco1/bench.patch
ECO1_REGISTERS := u_top_regs/error_count* u_top_regs/lookup_count*
ECO1_HOLD_MARGIN := 5
ECO1_ODB := $(ECO1)/6_final.odb
ECO1_GDS := $(ECO1)/6_final.gds
ECO1_SIGNOFF := build/signoff/tsu_top_eco1
ECO1_SOURCES := $(sort design.json $(TOP_RTL) $(shell jq -r '.bench.files[], .model' design.json))

.PHONY: eco1 eco1-src eco1-synth eco1-route eco1-final eco1-signoff eco1-bench-release eco1-checks eco1-clocks eco1-handoff

# A copy of the sources with the patches applied, and its file list with the
# copy's paths. The bench patch alone on release 1.0's RTL gives a second copy,
# on which the new tests must fail.
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(ECO1_SOURCES) $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch; done
	jq --arg dir $(1)/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .) | .model = $$dir + .model' \
	  $(1)/design.json > $(1)/design.json.new
	mv $(1)/design.json.new $(1)/design.json
endef

$(ECO1_SRC)/design.json: $(ECO1_SOURCES) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)
	$(call eco1_copy,$(ECO1_SRC),$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH))

$(ECO1)/bench_release/design.json: $(ECO1_SOURCES) $(ECO1_BENCH_PATCH)
	$(call eco1_copy,$(ECO1)/bench_release,$(ECO1_BENCH_PATCH))

eco1-src: $(ECO1_SRC)/design.json

# The patched RTL through release 1.0's synthesis settings. Synthesis reads a
# copy of its own, so that a change of the bench alone leaves the layout.
ECO1_ORFS := $(abspath $(ECO1)/orfs)
$(ECO1)/synth_src/design.json: $(ECO1_SOURCES) $(ECO1_RTL_PATCH)
	$(call eco1_copy,$(ECO1)/synth_src,$(ECO1_RTL_PATCH))

$(ECO1)/1_synth.v: $(ECO1)/synth_src/design.json $(TOP_SDC) constraints/tsu_top.common.sdc flow/top/config.mk
	rm -rf $(ECO1_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO1_ORFS) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  VERILOG_FILES='$(abspath $(addprefix $(ECO1)/synth_src/,$(TOP_RTL)))' \
	  $(ECO1_ORFS)/results/asap7/tsu_top/base/1_2_yosys.v
	cp $(ECO1_ORFS)/results/asap7/tsu_top/base/1_2_yosys.v $@

eco1-synth: $(ECO1)/1_synth.v

define eco1_openroad
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	TOP_THREADS=$(or $(3),$(TOP_THREADS)) THREADS=$(or $(3),$(TOP_THREADS)) TOP_FLOW=flow/top TOP_VT='$(TOP_VT)' \
	TOP_DONT_USE='$(TOP_DONT_USE)' TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(ECO1)/reports TILE_LIB=$(TILE_LIB_SLOW) TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
	TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_LEF=$(TILE_LEF) $(2) \
	openroad -threads $(or $(3),$(TOP_THREADS)) -no_init -no_splash -exit $(1) 2>&1 | tee $(ECO1)/logs/$(notdir $(basename $(1))).log
endef

# the changed registers' cones in the new netlist
$(ECO1)/cones.tcl: $(ECO1)/1_synth.v $(TILE_LEF) flow/eco1/cones.tcl flow/eco1/cones_common.tcl
	$(call eco1_openroad,flow/eco1/cones.tcl,ECO_NETLIST=$< ECO_REGISTERS='$(ECO1_REGISTERS)' ECO_CONES=$@)

# the cones in the routed top, routed incrementally, which must end without a violation
$(ECO1_ODB) $(ECO1)/6_final.def &: $(ECO1)/cones.tcl $(TOP_FINAL_ODB) flow/eco1/apply.tcl flow/eco1/cones_common.tcl \
    flow/eco1/fill.tcl flow/scripts/eco_route.tcl flow/top/corners.tcl flow/top/timing.tcl flow/top/wire_rc.tcl \
    flow/scripts/liberty.tcl $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_SDC) constraints/tsu_top.common.sdc
	$(call eco1_openroad,flow/eco1/apply.tcl,TOP_IN=$(TOP_FINAL_ODB) TOP_OUT=$(ECO1_ODB) ECO_CONES=$< \
	  ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) TOP_FILL_CELLS='$(TOP_FILL_CELLS)',$(TOP_ROUTE_THREADS))
	grep -q 'Number of violations = 0\.$$' $(ECO1)/logs/apply.log

eco1-route: $(ECO1_ODB)

# extraction, routed timing, the netlist and the layout
$(ECO1)/6_final.spef $(ECO1)/6_final.v &: $(ECO1_ODB) flow/top/final.tcl flow/top/corners.tcl flow/scripts/liberty.tcl \
    flow/top/wire_rc.tcl flow/top/timing.tcl $(TOP_SDC) constraints/tsu_top.common.sdc
	$(call eco1_openroad,flow/top/final.tcl,TOP_IN=$(ECO1_ODB) TOP_SPEF=$(ECO1)/6_final.spef TOP_NETLIST=$(ECO1)/6_final.v)

$(ECO1)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt $(TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_TECH_LEF) $(TOP_CELL_LEFS) $(abspath $(TILE_LEF)) --reference-dir $(ECO1)

$(ECO1_GDS): $(ECO1)/6_final.def $(ECO1)/klayout.lyt $(TILE_GDS)
	klayout -zz -rd design_name=tsu_top -rd in_def=$(ECO1)/6_final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(ECO1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/logs/6_gds.log
	! grep -q 'ERROR\|WARN' $(ECO1)/logs/6_gds.log

eco1-final: $(ECO1_GDS) $(ECO1)/6_final.spef $(ECO1)/6_final.v $(TOP_BUILD)/bumps.toml
	cmp $(TOP_BUILD)/bumps.toml signoff/tsu_top.bumps.toml

# sign-off of the ECO's top beside release 1.0's tile, whose own whole run the
# levels check reads
$(BUILD)/signoff/tsu_tile/report.json: $(TILE_HANDOFF)/handoff.done
	$(MAKE) --no-print-directory signoff-tile SIGNOFF_CORES=7

eco1-signoff: eco1-final $(ECO1)/1_synth.v $(ECO1_SRC)/design.json $(BUILD)/signoff/tsu_tile/report.json
	signoff run signoff/tsu_top_eco1.toml -j 14 $(SIGNOFF_FLAGS)

# The patched bench on release 1.0's RTL: the new test must fail there, and so
# must the ring run, whose model now counts error bit 4. Every other run passes.
ECO1_RELEASE_FAILS := count_rules ring
ECO1_BENCH_RELEASE := $(ECO1)/bench_release
eco1-bench-release: $(ECO1_BENCH_RELEASE)/design.json
	signoff run signoff/tsu_top_eco1.toml --only bench -D src=$(ECO1_BENCH_RELEASE) -j $(SIGNOFF_CORES) \
	  --out $(ECO1_BENCH_RELEASE)/signoff > $(ECO1_BENCH_RELEASE)/signoff.log 2>&1 || true
	jq -r '.checks.bench.items[] | select(.name | startswith("run/")) | "\(.status) \(.name)"' \
	  $(ECO1_BENCH_RELEASE)/signoff/report.json > $(ECO1_BENCH_RELEASE)/runs.txt
	cat $(ECO1_BENCH_RELEASE)/runs.txt
	test $$(wc -l < $(ECO1_BENCH_RELEASE)/runs.txt) = $$(jq '.bench.plusargs | length' $(ECO1_BENCH_RELEASE)/design.json)
	awk -v fails='$(ECO1_RELEASE_FAILS)' 'BEGIN { split(fails, names); for (i in names) expected["test=" names[i]] = 1 } \
	  { split($$2, parts, /[\/,]/); want = (parts[2] in expected) ? "fail" : "pass"; \
	    if ($$1 != want) { print "ECO1 BENCH ON RELEASE 1.0: " $$2 " should " want; bad = 1 } } \
	  END { exit bad }' $(ECO1_BENCH_RELEASE)/runs.txt
	echo "ECO1 BENCH ON RELEASE 1.0 PASS: $(ECO1_RELEASE_FAILS) fail there, every other run passes"

# the project's own checks on the ECO's top
ECO1_FLAT := $(ECO1)/flat_timing
eco1-checks: eco1-final
	$(MAKE) --no-print-directory flat-timing FLAT_TIMING=$(ECO1_FLAT) FLAT_TOP_NETLIST=$(ECO1)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO1)/6_final.spef
	$(MAKE) --no-print-directory eco1-clocks
	IR_TILE_ACTIVITY=$(IR_TILE_ACTIVITY) IR_TOP_ACTIVITY=$(ECO1_SIGNOFF)/activity/activity.tcl \
	  scripts/ir_drop --top-odb $(ECO1_ODB) --top-spef $(ECO1)/6_final.spef --out $(ECO1)/ir_tiles
	scripts/scan_shift_sim top --odb $(ECO1_ODB) --tag top_eco1
	scripts/xcheck top --patch $(ECO1_RTL_PATCH) --tag top_eco1

# the tile balance of the ECO's top at SS, TT and FF
eco1-clocks: $(ECO1)/6_final.spef
	$(call top_clock_report,$(ECO1_ODB),eco1,TOP_SPEF=$(ECO1)/6_final.spef)

eco1: eco1-signoff
	$(MAKE) --no-print-directory eco1-checks eco1-bench-release eco1-handoff

# hand-off set of the ECO's top, with release 1.0's tile views, one corner a session
ECO1_HANDOFF := $(ECO1)/handoff
$(ECO1_HANDOFF)/handoff.done: $(ECO1_GDS) $(ECO1)/6_final.spef $(ECO1)/6_final.v flow/top/views.tcl flow/scripts/liberty.tcl \
    constraints/tsu_top.func.sdc constraints/tsu_top.shift.sdc constraints/tsu_top.common.sdc
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/sdc
	cp constraints/tsu_top.func.sdc $(ECO1_HANDOFF)/sdc/
	grep -v '^ *set_driving_cell' constraints/tsu_top.common.sdc > $(ECO1_HANDOFF)/sdc/tsu_top.common.sdc
	for corner in ss tt ff; do \
	  TOP_IN=$(ECO1_ODB) TOP_SPEF=$(ECO1)/6_final.spef TOP_VT='$(TOP_VT)' TILE_VIEWS=$(TILE_VIEWS) \
	  VIEW_SDC=$(ECO1_HANDOFF)/sdc/tsu_top.func.sdc VIEW_CORNER=$$corner VIEWS=$(ECO1_HANDOFF) \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top/views.tcl \
	    > $(ECO1)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	rm -rf $(ECO1_HANDOFF)/sdc
	$(MAKE) --no-print-directory handoff-sdc-top HANDOFF_SDC_TOP_ODB=$(ECO1_ODB) HANDOFF_SDC_TOP_SPEF=$(ECO1)/6_final.spef \
	  HANDOFF_SDC_TOP_NETLIST=$(ECO1)/6_final.v HANDOFF_SDC_TOP_DIR=$(ECO1_HANDOFF)/sdc
	cp $(ECO1_GDS) $(ECO1_HANDOFF)/tsu_top.gds
	cp $(ECO1)/6_final.v $(ECO1_HANDOFF)/tsu_top.v
	for corner in ss tt ff; do cp $(ECO1)/6_final.spef $(ECO1_HANDOFF)/tsu_top_$$corner.spef; done
	cp $(ECO1_ODB) $(ECO1_HANDOFF)/tsu_top.odb
	touch $@

eco1-handoff: $(ECO1_HANDOFF)/handoff.done
