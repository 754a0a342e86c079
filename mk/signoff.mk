# ---------------------------------------------------------------------------
# signoff.mk : every level to GDS and the full sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-tile signoff-engine

# The tile is signed off first, because the engine is built from its views
# and its sign-off reads the tile's report.
signoff: signoff-tile signoff-engine check-reset-x check-floorplan engine-check-floorplan

signoff-tile: $(BUILD)/gemm_tile/final.gds $(BUILD)/gemm_tile/views/gemm_tile.lef
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_tile

signoff-engine: $(BUILD)/gemm_engine/final.gds
	signoff run signoff/gemm_engine.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_engine
