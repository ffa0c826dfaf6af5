TILE_BUILD ?= $(BUILD)/flow_tile
TOP_BUILD ?= $(BUILD)/flow_top
TILE_VIEWS ?= $(TILE_BUILD)/views

# The database, parasitics and netlist of each level are parameters, so that an
# ECO database takes the same rules, for example
#   make handoff-sdc-top HANDOFF_SDC_TOP_ODB=build/eco1/6_final.odb \
#     HANDOFF_SDC_TOP_SPEF=build/eco1/6_final.spef HANDOFF_SDC_TOP_NETLIST=build/eco1/6_final.v \
#     HANDOFF_SDC_TOP_DIR=build/eco1/handoff_sdc
HANDOFF_SDC_TILE_ODB ?= $(TILE_BUILD)/6_final.odb
HANDOFF_SDC_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
HANDOFF_SDC_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
HANDOFF_SDC_TILE_DIR ?= $(TILE_BUILD)/handoff_sdc
HANDOFF_SDC_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
HANDOFF_SDC_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
HANDOFF_SDC_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
HANDOFF_SDC_TOP_VIEWS ?= $(TILE_VIEWS)
HANDOFF_SDC_TOP_DIR ?= $(TOP_BUILD)/handoff_sdc

# The sign-off reads an SDC with one corner loaded, and its helper picks the
# reference register of the port budgets at that corner, so each corner has
# an SDC of its own. The tolerance (ps) is half the 0.1 ps that the reports
# print. The written SDC keeps four digits, and one endpoint of the routed
# tile, with 9.8 ns of setup slack in shift, reads 0.009 ps apart.
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDC_TOLERANCE := 0.05
HANDOFF_SDC_THREADS := 4

# The kit's clock gates qualify their CLK to GCLK arc with
# when : "(ENA) + (!ENA * SE)". With it, OpenSTA passed no rising clock edge
# through a gate while scan_en was 1, and in mode shift 4,573 of the tile's
# 4,738 registers went untimed. The sign-off times that arc without the
# condition, and so do these sessions, from a copy of the kit's Liberty whose
# SEQ libraries drop it.
HANDOFF_SDC_KIT ?= $(BUILD)/handoff_sdc_kit
HANDOFF_SDC_LIBRARY := $(HANDOFF_SDC_KIT)/platforms/asap7/lib/NLDM

$(HANDOFF_SDC_LIBRARY)/copied: flow/handoff.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	for path in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*; do \
		name=$$(basename $$path); \
		if [[ $$name == asap7sc7p5t_SEQ_* ]]; then \
			awk '/^ *timing *\( *\) *\{/ {arc = ""} /^ *timing_type *: *combinational/ {arc = "combinational"} \
				!(arc == "combinational" && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $$path > $(@D)/$$name; \
		else \
			ln -s $$path $(@D)/$$name; \
		fi; \
	done
	test $$(cat $(@D)/asap7sc7p5t_SEQ_*.lib | wc -l) -lt $$(cat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*.lib | wc -l)
	touch $@

.PHONY: handoff-sdc handoff-sdc-tile handoff-sdc-top

handoff-sdc: handoff-sdc-tile handoff-sdc-top

handoff-sdc-tile: $(foreach mode,func shift,$(HANDOFF_SDC_CORNERS:%=$(HANDOFF_SDC_TILE_DIR)/tsu_tile.$(mode).%.sdc)) \
	$(foreach file,func shift common,$(HANDOFF_SDC_TILE_DIR)/source/tsu_tile.$(file).sdc)
	cat $(HANDOFF_SDC_TILE_DIR)/check/*.summary

handoff-sdc-top: $(foreach mode,func shift,$(HANDOFF_SDC_CORNERS:%=$(HANDOFF_SDC_TOP_DIR)/tsu_top.$(mode).%.sdc)) \
	$(foreach file,func shift common,$(HANDOFF_SDC_TOP_DIR)/source/tsu_top.$(file).sdc)
	cat $(HANDOFF_SDC_TOP_DIR)/check/*.summary

# The committed SDCs go beside the written ones, as the sign-off reads them.
$(HANDOFF_SDC_TILE_DIR)/source/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SDC_TOP_DIR)/source/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# One session reads the committed SDC on the routed level at one corner, writes
# it out and records the slack of every endpoint. Two more read the written SDC,
# on the database and on the netlist alone, and fail where an endpoint's slack
# differs. The written SDC takes its place only once both agree.
# arguments: level, mode, corner, database, parasitics, netlist, folder, Vts, tile views
define handoff_sdc_rule
$(7)/tsu_$(1).$(2).$(3).sdc: $(4) $(5) $(6) constraints/tsu_$(1).$(2).sdc constraints/tsu_$(1).common.sdc \
		flow/scripts/handoff_sdc.tcl flow/scripts/liberty.tcl $(9:%=%/tsu_tile_$(3).lib) $(HANDOFF_SDC_LIBRARY)/copied
	mkdir -p $(7)/check
	FLOW_HOME=$(HANDOFF_SDC_KIT) HANDOFF_CORNER=$(3) HANDOFF_VTS='$(8)' HANDOFF_SPEF=$(5) $(9:%=HANDOFF_TILE_VIEWS=%) \
	HANDOFF_ODB=$(4) HANDOFF_SDC=constraints/tsu_$(1).$(2).sdc HANDOFF_WRITE=$(7)/check/tsu_$(1).$(2).$(3).sdc \
	HANDOFF_FIGURES=$(7)/check/tsu_$(1).$(2).$(3).source.txt \
		openroad -threads $(HANDOFF_SDC_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl \
		> $(7)/check/tsu_$(1).$(2).$(3).write.log 2>&1 || { tail -5 $(7)/check/tsu_$(1).$(2).$(3).write.log; exit 1; }
	FLOW_HOME=$(HANDOFF_SDC_KIT) HANDOFF_CORNER=$(3) HANDOFF_VTS='$(8)' HANDOFF_SPEF=$(5) $(9:%=HANDOFF_TILE_VIEWS=%) \
	HANDOFF_ODB=$(4) HANDOFF_SDC=$(7)/check/tsu_$(1).$(2).$(3).sdc \
	HANDOFF_FIGURES=$(7)/check/tsu_$(1).$(2).$(3).database.txt \
	HANDOFF_REFERENCE=$(7)/check/tsu_$(1).$(2).$(3).source.txt HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		openroad -threads $(HANDOFF_SDC_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl \
		> $(7)/check/tsu_$(1).$(2).$(3).database.log 2>&1 || failed=1; \
	FLOW_HOME=$(HANDOFF_SDC_KIT) HANDOFF_CORNER=$(3) HANDOFF_VTS='$(8)' HANDOFF_SPEF=$(5) $(9:%=HANDOFF_TILE_VIEWS=%) \
	HANDOFF_NETLIST=$(6) HANDOFF_DESIGN=tsu_$(1) HANDOFF_SDC=$(7)/check/tsu_$(1).$(2).$(3).sdc \
	HANDOFF_FIGURES=$(7)/check/tsu_$(1).$(2).$(3).netlist.txt \
	HANDOFF_REFERENCE=$(7)/check/tsu_$(1).$(2).$(3).source.txt HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		sta -threads $(HANDOFF_SDC_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl \
		> $(7)/check/tsu_$(1).$(2).$(3).netlist.log 2>&1 || failed=1; \
	for session in write database netlist; do \
		sed -n "/ endpoint slacks in /!s/^handoff sdc: /tsu_$(1) $(2) $$$$session: /p" $(7)/check/tsu_$(1).$(2).$(3).$$$$session.log; \
	done > $(7)/check/tsu_$(1).$(2).$(3).summary; \
	cat $(7)/check/tsu_$(1).$(2).$(3).summary; \
	test -z "$$$${failed:-}"
	cp $(7)/check/tsu_$(1).$(2).$(3).sdc $$@
endef

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,tile,$(mode),$(corner),$\
	$(HANDOFF_SDC_TILE_ODB),$(HANDOFF_SDC_TILE_SPEF),$(HANDOFF_SDC_TILE_NETLIST),$(HANDOFF_SDC_TILE_DIR),LVT RVT SLVT,))))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,top,$(mode),$(corner),$\
	$(HANDOFF_SDC_TOP_ODB),$(HANDOFF_SDC_TOP_SPEF),$(HANDOFF_SDC_TOP_NETLIST),$(HANDOFF_SDC_TOP_DIR),$(TOP_VT),$\
	$(HANDOFF_SDC_TOP_VIEWS)))))

# The clock path of the routed top at SS, from the clk port through one tile's
# pin to the register of that tile nearest its mean, for the integration notes.
# The tile is read at the slew that the top brings to its pin.
CLOCK_STAGES_TILE ?= u_tile3
CLOCK_STAGES_DIR ?= $(TOP_BUILD)/reports

.PHONY: clock-stages

clock-stages: $(TOP_BUILD)/6_final.spef $(TILE_BUILD)/6_final.spef flow/scripts/clock_stages.tcl
	mkdir -p $(CLOCK_STAGES_DIR)
	STAGES_ODB=$(TOP_BUILD)/6_final.odb STAGES_SPEF=$(TOP_BUILD)/6_final.spef STAGES_VTS='$(TOP_VT)' \
	STAGES_TILE_VIEWS=$(TILE_VIEWS) STAGES_SDC=constraints/tsu_top.func.sdc STAGES_TO=$(CLOCK_STAGES_TILE)/clk \
		openroad -threads 4 -no_init -no_splash -exit flow/scripts/clock_stages.tcl \
		| sed -n '/^stage /,$$p' > $(CLOCK_STAGES_DIR)/clock_stages_top.rpt
	STAGES_ODB=$(TILE_BUILD)/6_final.odb STAGES_SPEF=$(TILE_BUILD)/6_final.spef STAGES_VTS='LVT RVT SLVT' \
	STAGES_SDC=$(TILE_VIEWS)/sdc/tsu_tile.func.sdc \
	STAGES_CLOCK_SLEW=$$(sed -n 's/^clock stages: .* ps with \([0-9.]*\) ps slew;.*/\1/p' $(CLOCK_STAGES_DIR)/clock_stages_top.rpt) \
		openroad -threads 4 -no_init -no_splash -exit flow/scripts/clock_stages.tcl \
		| sed -n '/^stage /,$$p' > $(CLOCK_STAGES_DIR)/clock_stages_tile.rpt
	cat $(CLOCK_STAGES_DIR)/clock_stages_top.rpt $(CLOCK_STAGES_DIR)/clock_stages_tile.rpt
