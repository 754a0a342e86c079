# ---------------------------------------------------------------------------
# Makefile : implementation flow of the tile and the engine
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build

# The stages of each level run on a fixed thread count, whatever
# NUM_THREADS says, so that a build repeats the layouts that runs/ records.
# NUM_THREADS sets the threads of the checks only.
gemm_tile_THREADS   := 8
gemm_engine_THREADS := 12

export NUM_THREADS
export FLOW_HOME
export TMPDIR := /tmp

YOSYS    := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
openroad_at = openroad -no_init -no_splash -exit -threads $(1)
GUI      := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
KLAYOUT  := klayout -b

.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Inputs of each level
# ---------------------------------------------------------------------------

LIB_RTL := rtl/gemm_params.vh $(sort $(wildcard rtl/lib/*.v))

gemm_tile_RTL   := $(sort $(wildcard rtl/tile/*.v)) rtl/gemm_params.vh rtl/lib/clock_gate.v
gemm_engine_RTL := rtl/gemm_engine.v $(sort $(wildcard rtl/top/*.v)) $(LIB_RTL) rtl/tile/gemm_tile.v

gemm_tile_VIEWS   :=
gemm_engine_VIEWS := $(BUILD)/gemm_tile/views/gemm_tile.lef \
                     $(BUILD)/gemm_tile/views/gemm_tile_SS.lib

# Macro layouts merged into each level's GDS, and the macros that may stay
# empty there because the kit ships no layout for them
gemm_tile_MACRO_LEFS     :=
gemm_tile_MACRO_GDS      :=
gemm_tile_EMPTY_CELLS    :=
gemm_engine_MACRO_LEFS   := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                            $(BUILD)/gemm_tile/views/gemm_tile.lef
gemm_engine_MACRO_GDS    := $(BUILD)/gemm_tile/views/gemm_tile.gds
gemm_engine_EMPTY_CELLS  := fake.*

# Placement, clock tree and routing scripts of each level, and the scripts
# they source
gemm_tile_GLOBAL_PLACE    := global_place
gemm_engine_GLOBAL_PLACE  := engine_global_place
gemm_engine_GLOBAL_PLACE_SOURCED := flow/global_place.tcl
gemm_tile_CTS      := cts
gemm_engine_CTS    := engine_cts
gemm_engine_CTS_INPUTS := $(BUILD)/gemm_engine/cts_tree.odb
gemm_tile_ROUTE    := route
gemm_engine_ROUTE  := engine_route
gemm_engine_ROUTE_SOURCED := flow/route.tcl flow/clock_leaves.tcl
gemm_tile_FINISH_FROM   := route
gemm_tile_FINISH        := finish
gemm_engine_FINISH_FROM := mend
gemm_engine_FINISH      := engine_finish
gemm_engine_FINISH_SOURCED := flow/finish.tcl

setup_files = flow/setup.tcl flow/$(1).cfg.tcl $(wildcard constraints/$(1).*.sdc)

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs, and the stage reruns only
# when that hash changes.
define stage_rules

$(BUILD)/$(1)/synth.inputs: $($(1)_VIEWS) FORCE
	@scripts/stamp.sh $$@ flow/synth.tcl flow/$(1).cfg.tcl $$($(1)_RTL) $($(1)_VIEWS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "== $(1) synth"
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(YOSYS) -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl
	@cat $(BUILD)/$(1)/synth_stat.txt

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v $($(1)_VIEWS) FORCE
	@scripts/stamp.sh $$@ $$< $($(1)_VIEWS) $(call setup_files,$(1)) flow/floorplan.tcl flow/$(1).floorplan.tcl \
	    flow/tracks.tcl flow/scan_swap.tcl

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/pdn.tcl

$(BUILD)/$(1)/global_place.inputs: $(BUILD)/$(1)/pdn.odb FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/$($(1)_GLOBAL_PLACE).tcl $($(1)_GLOBAL_PLACE_SOURCED) \
	    flow/scan_stitch.tcl

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/global_place.odb FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/detail_place.tcl flow/report.tcl

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_openroad,$(1),floorplan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call run_openroad,$(1),pdn)

$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.inputs
	$$(call run_openroad,$(1),$($(1)_GLOBAL_PLACE))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call run_openroad,$(1),detail_place)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/image.tcl
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(GUI) -log $(BUILD)/$(1)/image.log flow/image.tcl > /dev/null

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb $($(1)_CTS_INPUTS) FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/$($(1)_CTS).tcl flow/stage_report.tcl $($(1)_CTS_INPUTS)

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/$($(1)_ROUTE).tcl flow/stage_report.tcl $($(1)_ROUTE_SOURCED)

$(BUILD)/$(1)/finish.inputs: $(BUILD)/$(1)/$($(1)_FINISH_FROM).odb FORCE
	@scripts/stamp.sh $$@ $$< $(call setup_files,$(1)) flow/$($(1)_FINISH).tcl flow/stage_report.tcl $($(1)_FINISH_SOURCED)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$$(call run_openroad,$(1),$($(1)_CTS))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	$$(call run_openroad,$(1),$($(1)_ROUTE))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.inputs
	$$(call run_openroad,$(1),$($(1)_FINISH))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $($(1)_MACRO_LEFS) $($(1)_MACRO_GDS)
	@echo "== $(1) gds"
	@$(KLAYOUT) -r flow/gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$$@ \
	    -rd macro_lefs="$($(1)_MACRO_LEFS)" -rd macro_gds="$($(1)_MACRO_GDS)" -rd empty_cells="$($(1)_EMPTY_CELLS)" \
	    > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/image.tcl
	STAGE=final DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(GUI) -log $(BUILD)/$(1)/final_image.log flow/image.tcl > /dev/null

endef

# Runs one OpenROAD stage script on its level's thread count, keeping its
# log beside its database and showing the end of the log when it fails.
define run_openroad
@echo "== $(1) $(2)"
@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_THREADS=$($(1)_THREADS) $(call openroad_at,$($(1)_THREADS)) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl > /dev/null \
    || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
@grep -h "^\(global_place\|place\|cts\|route\|final\) *wns" $(BUILD)/$(1)/$(2).log || true
endef

$(eval $(call stage_rules,gemm_tile))
$(eval $(call stage_rules,gemm_engine))

# The engine's clock tree is a stage of its own, since its repairs run
# in a fresh session on the saved tree.
$(BUILD)/gemm_engine/cts_tree.inputs: $(BUILD)/gemm_engine/place.odb FORCE
	@scripts/stamp.sh $@ $< $(call setup_files,gemm_engine) flow/engine_clock_tree.tcl flow/clock_leaves.tcl

$(BUILD)/gemm_engine/cts_tree.odb: $(BUILD)/gemm_engine/cts_tree.inputs
	$(call run_openroad,gemm_engine,engine_clock_tree)

# The engine's ECO stage balances the clock leaves and repairs hold on the
# routed wires.
$(BUILD)/gemm_engine/eco.inputs: $(BUILD)/gemm_engine/route.odb FORCE
	@scripts/stamp.sh $@ $< $(call setup_files,gemm_engine) flow/engine_eco.tcl flow/eco.tcl flow/clock_leaves.tcl flow/spef_pins.py

$(BUILD)/gemm_engine/eco.odb: $(BUILD)/gemm_engine/eco.inputs
	$(call run_openroad,gemm_engine,engine_eco)

# The closing ECO repairs on the ECO's extracted wires, repeats the vector
# bus in the spine across the tiles' M6 and routes the engine again; the
# finish stage starts from its database.
$(BUILD)/gemm_engine/close.inputs: $(BUILD)/gemm_engine/eco.odb $(BUILD)/gemm_tile/views/gemm_tile_route.lef FORCE
	@scripts/stamp.sh $@ $< $(call setup_files,gemm_engine) flow/engine_close.tcl flow/eco.tcl flow/clock_leaves.tcl flow/close_repairs.tcl flow/bus_guides.tcl flow/spef_pins.py \
	    $(BUILD)/gemm_tile/views/gemm_tile_route.lef

$(BUILD)/gemm_engine/close.odb: $(BUILD)/gemm_engine/close.inputs
	$(call run_openroad,gemm_engine,engine_close)

# The fix stage repairs on the closing ECO's extracted wires and lays the
# wires again on the kept guides; the mend stage starts from its
# database.
$(BUILD)/gemm_engine/fix.inputs: $(BUILD)/gemm_engine/close.odb FORCE
	@scripts/stamp.sh $@ $< $(call setup_files,gemm_engine) flow/engine_fix.tcl flow/fix_repairs.tcl flow/reroute.tcl flow/eco.tcl flow/clock_leaves.tcl flow/close_repairs.tcl flow/bus_guides.tcl flow/spef_pins.py

$(BUILD)/gemm_engine/fix.odb: $(BUILD)/gemm_engine/fix.inputs
	$(call run_openroad,gemm_engine,engine_fix)

# The mend stage repairs on the fix stage's extracted wires, routes the
# nets that changed and those of the fix stage's markers again, and lays
# every wire again on the kept guides; the finish stage starts from its
# database.
$(BUILD)/gemm_engine/mend.inputs: $(BUILD)/gemm_engine/fix.odb FORCE
	@scripts/stamp.sh $@ $< $(BUILD)/gemm_engine/fix_drc.rpt $(call setup_files,gemm_engine) flow/engine_mend.tcl flow/fix_repairs.tcl flow/reroute.tcl flow/eco.tcl flow/clock_leaves.tcl flow/close_repairs.tcl

$(BUILD)/gemm_engine/mend.odb: $(BUILD)/gemm_engine/mend.inputs
	$(call run_openroad,gemm_engine,engine_mend)

# ---------------------------------------------------------------------------
# Stage targets
# ---------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-pdn tile-global_place tile-place tile-views
.PHONY: tile-cts tile-route tile-final tile-gds views engine-views
.PHONY: engine-synth engine-floorplan engine-pdn engine-global_place engine-place
.PHONY: engine-cts engine-route engine-eco engine-close engine-fix engine-mend engine-final engine-gds

tile-synth:          $(BUILD)/gemm_tile/synth.v
tile-floorplan:      $(BUILD)/gemm_tile/floorplan.odb
tile-pdn:            $(BUILD)/gemm_tile/pdn.odb
tile-global_place:   $(BUILD)/gemm_tile/global_place.odb
tile-place:          $(BUILD)/gemm_tile/place.odb $(BUILD)/gemm_tile/place.png
tile-cts:            $(BUILD)/gemm_tile/cts.odb
tile-route:          $(BUILD)/gemm_tile/route.odb
tile-final:          $(BUILD)/gemm_tile/final.odb $(BUILD)/gemm_tile/final.png
tile-gds:            $(BUILD)/gemm_tile/final.gds
tile-views:          $(BUILD)/gemm_tile/views/gemm_tile.lef $(BUILD)/gemm_tile/views/gemm_tile_route.lef
views:               tile-views engine-views

engine-synth:        $(BUILD)/gemm_engine/synth.v
engine-floorplan:    $(BUILD)/gemm_engine/floorplan.odb
engine-pdn:          $(BUILD)/gemm_engine/pdn.odb
engine-global_place: $(BUILD)/gemm_engine/global_place.odb
engine-place:        $(BUILD)/gemm_engine/place.odb $(BUILD)/gemm_engine/place.png
engine-cts:          $(BUILD)/gemm_engine/cts.odb
engine-route:        $(BUILD)/gemm_engine/route.odb
engine-eco:          $(BUILD)/gemm_engine/eco.odb
engine-close:        $(BUILD)/gemm_engine/close.odb
engine-fix:          $(BUILD)/gemm_engine/fix.odb
engine-mend:         $(BUILD)/gemm_engine/mend.odb
engine-final:        $(BUILD)/gemm_engine/final.odb $(BUILD)/gemm_engine/final.png
engine-gds:          $(BUILD)/gemm_engine/final.gds
engine-views:        $(BUILD)/gemm_engine/views/gemm_engine.lef

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# One OpenROAD session a corner, because a session with several corners
# gives every view the slow corner's clock-to-output delay.
VIEW_CORNERS := SS TT FF

# The views of a level come from its routed database, its extracted
# parasitics and its GDS: abstract LEF, Liberty at each corner, netlist,
# SPEF, SDC and GDS under build/LEVEL/views. The tile's are the engine's
# macro views as well.
define view_rules

$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $($(1)_VIEWS) FORCE
	@scripts/stamp.sh $$@ $$< $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.gds flow/setup.tcl \
	    flow/$(1).cfg.tcl flow/abstract.tcl constraints/$(1).func.sdc constraints/$(1).interface.sdc $($(1)_VIEWS)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.inputs
	@mkdir -p $$(@D)
	@for corner in $(VIEW_CORNERS); do \
	    echo "== $(1) views $$$$corner"; \
	    CORNER=$$$$corner DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_THREADS=$($(1)_THREADS) \
	        $(call openroad_at,$($(1)_THREADS)) -log $(BUILD)/$(1)/views_$$$$corner.log flow/abstract.tcl > /dev/null \
	        || { tail -n 30 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	done

$(BUILD)/$(1)/views/$(1)_SS.lib: $(BUILD)/$(1)/views/$(1).lef
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/views/$(1).lef

endef

$(eval $(call view_rules,gemm_tile))
$(eval $(call view_rules,gemm_engine))

# The abstract with the tile's own M6 shapes in place of its M6
# obstruction, for the engine's closing ECO and its sign-off
$(BUILD)/gemm_tile/views/gemm_tile_route.lef: $(BUILD)/gemm_tile/views/gemm_tile.lef flow/tile_route_lef.py
	@$(KLAYOUT) -r flow/tile_route_lef.py -rd lef=$< -rd gds=$(BUILD)/gemm_tile/views/gemm_tile.gds -rd out=$@

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The tile through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply.
.PHONY: ci-flow check-floorplan check-floorplan-bad engine-check-floorplan

ci-flow: $(BUILD)/gemm_tile/global_place.odb
	@for mode in func shift; do \
	    echo "== gemm_tile ci checks, $$mode"; \
	    MODE=$$mode DESIGN=gemm_tile BUILD_DIR=$(BUILD)/gemm_tile STAGE=global_place \
	        $(OPENROAD) -log $(BUILD)/gemm_tile/ci_$$mode.log flow/ci_checks.tcl > /dev/null \
	        || { tail -n 30 $(BUILD)/gemm_tile/ci_$$mode.log; exit 1; }; \
	done
	@echo "ci-flow: passed"

check-floorplan: $(BUILD)/gemm_tile/place.odb
	DESIGN=gemm_tile BUILD_DIR=$(BUILD)/gemm_tile $(OPENROAD) \
	    -log $(BUILD)/gemm_tile/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || { grep "^FAIL\|ERROR" $(BUILD)/gemm_tile/check_floorplan.log; exit 1; }
	@grep "^\(PASS\|FAIL\)" $(BUILD)/gemm_tile/check_floorplan.log

engine-check-floorplan: $(BUILD)/gemm_engine/place.odb
	DESIGN=gemm_engine BUILD_DIR=$(BUILD)/gemm_engine $(OPENROAD) \
	    -log $(BUILD)/gemm_engine/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || { grep "^FAIL\|ERROR" $(BUILD)/gemm_engine/check_floorplan.log; exit 1; }
	@grep "^\(PASS\|FAIL\)" $(BUILD)/gemm_engine/check_floorplan.log

# The bad case moves one tile pin off its twin's track and one cell far from
# any tap. The check must fail on it, and this target fails if it does not.
check-floorplan-bad: $(BUILD)/gemm_tile/place.odb
	@DESIGN=gemm_tile BUILD_DIR=$(BUILD)/gemm_tile CHECK_CASE=tests/cases/check_floorplan_bad.tcl \
	    $(OPENROAD) -log $(BUILD)/gemm_tile/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null \
	    && { echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; } || true
	@grep "^FAIL" $(BUILD)/gemm_tile/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean-tile clean-engine

clean-tile:
	rm -rf $(BUILD)/gemm_tile

clean-engine:
	rm -rf $(BUILD)/gemm_engine

# ---------------------------------------------------------------------------
# Continuous integration entry
# ---------------------------------------------------------------------------

include mk/ci.mk

include mk/signoff.mk
