# ---------------------------------------------------------------------------
# detail_place.tcl : legal placement, timing repair and reports
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_design global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
# No optimize_mirroring: in two runs of the tile's tree stage from one
# database it mirrored three cells one way in one run and the other way in
# the other (runs/repeat.rst), so no stage runs it.
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_stage place
source flow/report.tcl

write_db $build/place.odb
