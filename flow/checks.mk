.PHONY: scan-sim-tile scan-sim-top xcheck-tile xcheck-top reset-probe

# scan shift through every chain of the final routed databases, the top's with the final tile
scan-sim-tile: $(TILE_FINAL_ODB)
	scripts/scan_shift_sim tile

scan-sim-top: $(TOP_FINAL_ODB) $(TILE_FINAL_ODB)
	scripts/scan_shift_sim top

# reset edges of the top's RTL and a tile shift with both resets low, for the integration notes
reset-probe: scan-sim-tile
	scripts/reset_probe.sh

# control outputs after reset, from unknown registers
xcheck-tile:
	scripts/xcheck tile

xcheck-top:
	scripts/xcheck top
