# ---------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ---------------------------------------------------------------------------

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

sta::set_gated_clk_checks_enabled 1
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Pin access runs once, before the detailed route, after the last repair
# (clear_pin_access in flow/setup.tcl)
global_route -congestion_report_file $build/route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# ---------------------------------------------------------------------------
# Repair at global-route parasitics
# ---------------------------------------------------------------------------

# Slew and setup are repaired with margins for the wires that detailed
# routing draws longer than the global route's estimate of them. Without
# them, the scan enable's extracted slew ended 17% over the limit.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100

# Hold keeps 6 ps beyond sign-off's, the most by which the assembled array
# reads worse than the tile alone.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*]

global_route -start_incremental
set_placement_padding -global -left 0 -right 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

estimate_parasitics -global_routing
report_stage repaired

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna rules and no diode cell, so both steps find
# nothing on ASAP7. They stay for the rules of a kit that has them.
repair_antennas
check_antennas -report_file $build/route_antennas.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The detailed router takes its layers when pin access sets it up
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
pin_access
detailed_route \
    -output_drc $build/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Global route stops with an error while any overflow remains, so a routed
# tile has none.
estimate_parasitics -global_routing
report_stage route

set stage route
set stage_figures [dict create overflow 0 drc_violations $violations]
source flow/stage_report.tcl
