TILE_BUILD ?= $(BUILD)/flow_tile
TOP_BUILD ?= $(BUILD)/flow_top
FLOW_HOME ?= /opt/orfs/flow

FLAT_TIMING ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
FLAT_TIMING_RUNS := ss_func ss_shift ff_func ff_shift

.PHONY: flat-timing flat-timing-force

# Every run starts afresh and checks its own inputs, so a missing netlist or SPEF is
# named in the summary. A failing run still leaves its log, and the summary lists all four.
$(FLAT_TIMING)/%.log: flat-timing-force
	@mkdir -p $(@D)
	-CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  TILE_NETLIST=$(TILE_BUILD)/6_final.v TILE_SPEF=$(TILE_BUILD)/6_final.spef \
	  TOP_SDC=constraints/tsu_top.$(word 2,$(subst _, ,$*)).sdc REPORT=$(FLAT_TIMING)/$*.rpt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1

flat-timing: $(FLAT_TIMING_RUNS:%=$(FLAT_TIMING)/%.log)
	@for run in $(FLAT_TIMING_RUNS); do \
	  grep -h '^FLAT TIMING ' $(FLAT_TIMING)/$$run.log || echo "FLAT TIMING ERROR $$run: no summary line"; \
	done | tee $(FLAT_TIMING)/summary.txt
	@! grep -qv '^FLAT TIMING PASS ' $(FLAT_TIMING)/summary.txt

flat-timing-force:
