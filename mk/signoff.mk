# ---------------------------------------------------------------------------
# signoff.mk : every level to GDS and the full sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-tile signoff-engine

# The tile is signed off first, because the engine is built from its views
# and its sign-off reads the tile's report. The engine's hand-off views come
# from the same routed database that its sign-off reads.
signoff: signoff-tile signoff-engine engine-views check-reset-x check-floorplan engine-check-floorplan check-repeat \
         check-scan-shift-tile check-scan-shift-engine check-flat-timing check-engine-clock \
         check-abutted-nets

signoff-tile: $(BUILD)/gemm_tile/final.gds $(BUILD)/gemm_tile/views/gemm_tile.lef
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_tile

# The engine's sign-off reads the tile's report, which signoff-tile writes
# and this rule writes where it is missing.
$(BUILD)/signoff/gemm_tile/report.json: $(BUILD)/gemm_tile/final.gds $(BUILD)/gemm_tile/views/gemm_tile.lef
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_tile

signoff-engine: $(BUILD)/gemm_engine/final.gds $(BUILD)/gemm_tile/views/gemm_tile_route.lef \
                $(BUILD)/signoff/gemm_tile/report.json
	signoff run signoff/gemm_engine.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_engine

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Shift simulation of each level's final netlist against its traced chains
.PHONY: check-scan-shift-tile check-scan-shift-engine check-scan-shift-tile-bad check-scan-shift-engine-bad \
        check-scan-shift-engine-lockup-bad

check-scan-shift-tile: $(BUILD)/gemm_tile/final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh tile

check-scan-shift-engine: $(BUILD)/gemm_engine/final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh engine

# The bad case feeds one scan flop from the wrong net. The check must fail
# a chain on it, and these targets fail if it does not.
check-scan-shift-tile-bad: $(BUILD)/gemm_tile/final.odb
	@BUILD=$(BUILD) CHECK_CASE=tests/cases/scan_shift_bad.tcl scripts/scan_shift.sh tile || true
	@grep -q "^chain .*FAIL" $(BUILD)/scan_shift/tile/bad/result.txt \
	    || { echo "check-scan-shift-tile-bad: no chain failed"; exit 1; }
	@echo "check-scan-shift-tile-bad: failed as expected"

check-scan-shift-engine-bad: $(BUILD)/gemm_engine/final.odb
	@BUILD=$(BUILD) CHECK_CASE=tests/cases/scan_shift_bad.tcl scripts/scan_shift.sh engine || true
	@grep -q "^chain .*FAIL" $(BUILD)/scan_shift/engine/bad/result.txt \
	    || { echo "check-scan-shift-engine-bad: no chain failed"; exit 1; }
	@echo "check-scan-shift-engine-bad: failed as expected"

# The lockup case feeds one lockup latch from the wrong net, so that the
# trace through the latches is seen to fail as well.
check-scan-shift-engine-lockup-bad: $(BUILD)/gemm_engine/final.odb
	@BUILD=$(BUILD) CHECK_CASE=tests/cases/scan_shift_lockup_bad.tcl scripts/scan_shift.sh engine || true
	@grep -q "^chain .*FAIL" $(BUILD)/scan_shift/engine/bad/result.txt \
	    || { echo "check-scan-shift-engine-lockup-bad: no chain failed"; exit 1; }
	@echo "check-scan-shift-engine-lockup-bad: failed as expected"

# ---------------------------------------------------------------------------
# Flat timing and engine clock
# ---------------------------------------------------------------------------

# The tile views against the flat array at SS, TT and FF, one sta session
# a corner, and the clock insertion and skew of the engine and the tile
FLAT_TIMING_INPUTS := $(BUILD)/gemm_engine/final.odb $(BUILD)/gemm_tile/views/gemm_tile.lef \
                      $(BUILD)/gemm_tile/views/gemm_tile_SS.lib

.PHONY: check-flat-timing check-flat-timing-bad check-engine-clock check-engine-clock-bad

check-flat-timing: $(FLAT_TIMING_INPUTS)
	BUILD=$(BUILD) scripts/flat_timing.sh --check timing --out $(BUILD)/flat_timing/timing

check-engine-clock: $(FLAT_TIMING_INPUTS)
	BUILD=$(BUILD) scripts/flat_timing.sh --check clock --out $(BUILD)/flat_timing/clock

# The bad view makes act_out[0] 30 ps late. The check must fail with its
# largest setup or hold difference at that pin at every corner, and this
# target fails if it does not.
check-flat-timing-bad: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(BUILD)/flat_timing
	@BUILD=$(BUILD) scripts/flat_timing.sh --check timing --liberty-edit tests/cases/flat_timing_bad.awk \
	    --out $(BUILD)/flat_timing/timing_bad > $(BUILD)/flat_timing/timing_bad.log 2>&1 \
	    && { echo "check-flat-timing-bad: the check passed a bad view"; exit 1; } || true
	@for corner in SS TT FF; do \
	    grep -q "^\(setup\|hold\)_difference .*/act_out\[0\]$$" $(BUILD)/flat_timing/timing_bad/$$corner/summary.txt \
	        || { echo "check-flat-timing-bad: act_out[0] is not the worst pin at $$corner"; exit 1; }; \
	done
	@echo "check-flat-timing-bad: failed as expected"

# The bad SPEF detours one leaf clock net of the tile. The clock report must
# fail on it, and this target fails if it does not.
check-engine-clock-bad: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(BUILD)/flat_timing
	@BUILD=$(BUILD) scripts/flat_timing.sh --check clock --spef-edit tests/cases/clock_report_bad.awk \
	    --out $(BUILD)/flat_timing/clock_bad > $(BUILD)/flat_timing/clock_bad.log 2>&1 \
	    && { echo "check-engine-clock-bad: the report passed a bad tree"; exit 1; } || true
	@grep -q "^tile .*FAIL" $(BUILD)/flat_timing/clock_bad/SS/clock.txt \
	    || { echo "check-engine-clock-bad: the tile's tree passed"; exit 1; }
	@echo "check-engine-clock-bad: failed as expected"

# ---------------------------------------------------------------------------
# Abutted nets
# ---------------------------------------------------------------------------

# Sign-off's parasitics check counts the nets between abutted tile pins,
# which have no wire to extract, as unrouted. This check shows that every
# unwired signal net of the engine is such a pair.
.PHONY: check-abutted-nets check-abutted-nets-bad

check-abutted-nets: $(BUILD)/gemm_engine/final.odb
	BUILD_DIR=$(BUILD)/gemm_engine $(OPENROAD) -log $(BUILD)/gemm_engine/abutted_nets.log \
	    scripts/abutted_nets.tcl > /dev/null || { tail -n 12 $(BUILD)/gemm_engine/abutted_nets.log; exit 1; }
	@grep "^\(PASS\|FAIL\|unwired\)" $(BUILD)/gemm_engine/abutted_nets.log

# The bad case strips one routed net of its wire. The check must fail on
# it, and this target fails if it does not.
check-abutted-nets-bad: $(BUILD)/gemm_engine/final.odb
	@BUILD_DIR=$(BUILD)/gemm_engine CHECK_CASE=tests/cases/abutted_nets_bad.tcl $(OPENROAD) \
	    -log $(BUILD)/gemm_engine/abutted_nets_bad.log scripts/abutted_nets.tcl > /dev/null \
	    && { echo "check-abutted-nets-bad: the check passed a net without its wire"; exit 1; } || true
	@grep "^FAIL" $(BUILD)/gemm_engine/abutted_nets_bad.log
	@echo "check-abutted-nets-bad: failed as expected"

# ---------------------------------------------------------------------------
# Repeatability
# ---------------------------------------------------------------------------

# Runs one stage twice from the same inputs, side by side, and fails unless
# the two databases are byte for byte the same (scripts/repeat_stage.sh).
# By default the tile's route stage from its clock tree; another stage by
# REPEAT_LEVEL, REPEAT_SCRIPT, REPEAT_OUTPUT and REPEAT_INPUTS, such as
#   make check-repeat REPEAT_LEVEL=gemm_engine REPEAT_SCRIPT=flow/engine_eco.tcl \
#        REPEAT_OUTPUT=eco.odb REPEAT_INPUTS=route.odb
.PHONY: check-repeat check-repeat-bad

REPEAT_LEVEL  ?= gemm_tile
REPEAT_SCRIPT ?= flow/route.tcl
REPEAT_OUTPUT ?= route.odb
REPEAT_INPUTS ?= cts.odb

check-repeat: $(addprefix $(BUILD)/$(REPEAT_LEVEL)/,$(REPEAT_INPUTS))
	@BUILD=$(BUILD) OPENROAD_AT="$(call openroad_at,$($(REPEAT_LEVEL)_THREADS))" \
	    scripts/repeat_stage.sh $(REPEAT_LEVEL) $(REPEAT_SCRIPT) $(REPEAT_OUTPUT) $($(REPEAT_LEVEL)_THREADS) \
	    $(REPEAT_INPUTS)

# The bad case is a stage that moves one cell by a step taken from its
# process number, so that its two runs write different databases. The
# check must fail on it, and this target fails if it does not.
check-repeat-bad: $(BUILD)/gemm_tile/place.odb
	@BUILD=$(BUILD) OPENROAD_AT="$(call openroad_at,2)" \
	    scripts/repeat_stage.sh gemm_tile tests/cases/repeat_bad.tcl bad.odb 2 place.odb \
	    > $(BUILD)/repeat_bad.log 2>&1 \
	    && { cat $(BUILD)/repeat_bad.log; echo "check-repeat-bad: the check passed two different databases"; exit 1; } || true
	@grep "FAIL" $(BUILD)/repeat_bad.log
	@echo "check-repeat-bad: failed as expected"
