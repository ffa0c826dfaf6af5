.PHONY: scan-sim-tile scan-sim-top xcheck-tile xcheck-top

# scan shift through every chain of the placed databases
scan-sim-tile: $(TILE_PLACED_ODB)
	scripts/scan_shift_sim tile

scan-sim-top: $(TOP_PLACE_ODB) $(TILE_PLACED_ODB)
	scripts/scan_shift_sim top

# control outputs after reset, from unknown registers
xcheck-tile:
	scripts/xcheck tile

xcheck-top:
	scripts/xcheck top
