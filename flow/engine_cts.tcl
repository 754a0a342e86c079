# ---------------------------------------------------------------------------
# engine_cts.tcl : engine timing repair on its clock tree
# ---------------------------------------------------------------------------

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design cts_tree

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5
sta::set_gated_clk_checks_enabled 1

# Port budgets count from the registers' mean arrival, which the SDC takes
# again once the tree's wires are estimated.
estimate_parasitics -placement
read_sdc constraints/$design.$mode.sdc

repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage setup
write_db $build/cts_setup.odb

# HB delay cells serve hold alone, each in place of two or three buffers.
# Hold keeps 10 ps beyond sign-off's for the placement estimate. The
# buffers are capped at 6% of the instances, since more do not fit
# the bands, and the repair stops there with an error that is caught.
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 6}
set_dont_use [get_lib_cells HB*]
report_stage hold

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage legalized

repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5}
set_dont_use [get_lib_cells HB*]

detailed_placement
# No optimize_mirroring: in two runs of the tile's tree stage from one
# database it mirrored three cells one way in one run and the other way in
# the other (runs/repeat.rst), so no stage runs it.
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb

set stage cts
set stage_figures {}
source flow/stage_report.tcl
