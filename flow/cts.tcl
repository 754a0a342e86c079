# ---------------------------------------------------------------------------
# cts.tcl : clock tree, timing repair at both corners
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
load_design place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um, which no clock layer has. The
# tree is built and timed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
sta::set_gated_clk_checks_enabled 1

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage setup

# The HB delay cells are barred with the other thin cells, and are freed
# for hold repair alone, where each replaces two or three buffers. Hold
# gets 10 ps beyond sign-off's, for the 4 to 6 ps by which the assembled
# array reads worse and for the error of the placement estimate.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*]
report_stage hold

# Hold cells gather at the north and west inputs, where the rows are full.
# Without padding they take the one-site gaps that placement left, and
# legalization moves cells less than 15 um rather than up to 40.
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage legalized

repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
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

set stage cts
set stage_figures {}
source flow/stage_report.tcl

write_db $build/cts.odb
