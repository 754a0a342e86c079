# ---------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ---------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6
CI_OUT       := $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-early check-model check-reset-x check-reset-x-bad

ci: check-model ci-function check-reset-x check-reset-x-bad ci-flow check-floorplan check-floorplan-bad ci-early
	@echo "ci: 1 passed, 0 failed"

# Sign-off function checks of both levels, side by side
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-function:
	@mkdir -p $(BUILD)
	signoff lock
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/gemm_tile > $(CI_OUT).tile.log 2>&1 & tile=$$!; \
	signoff run signoff/gemm_engine.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/gemm_engine > $(CI_OUT).engine.log 2>&1; engine=$$?; \
	wait $$tile; tile=$$?; \
	cat $(CI_OUT).tile.log $(CI_OUT).engine.log; \
	test $$tile -eq 0 -a $$engine -eq 0

# Constraints and taps before routing
ci-early: $(BUILD)/gemm_tile/place.odb $(BUILD)/gemm_engine_ci/synth.v
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/gemm_tile/place.odb --out $(CI_OUT)/gemm_tile.early
	signoff run signoff/gemm_engine.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/gemm_engine_ci/synth.v --out $(CI_OUT)/gemm_engine.early

# The engine netlist for the early check, with the tile as a black box
$(BUILD)/gemm_engine_ci/synth.v: $(gemm_engine_RTL) flow/synth.tcl flow/gemm_engine.cfg.tcl
	@mkdir -p $(@D)
	TILE_STUB=1 DESIGN=gemm_engine BUILD_DIR=$(@D) $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# Reference model on hand-worked requantization cases
check-model:
	python3 model/gemm_model.py --selftest

# Four-state reset simulation, and the same on a design whose ready flop
# has lost its reset, which must fail
check-reset-x:
	scripts/reset_x.sh

check-reset-x-bad:
	scripts/reset_x.sh tests/cases/reset_x_bad.patch
