# ---------------------------------------------------------------------------
# finish.tcl : fill, final database, parasitics and reports
# ---------------------------------------------------------------------------

set corners {SS TT FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design route

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------------------
# Decap and filler
# ---------------------------------------------------------------------------

# The filler placer takes the widest master that fits each gap, so decap
# fills the rows and the plain fillers close what is left. Each gap takes
# the Vt of its neighbours, so every flavour is offered.
set fill_masters {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Rule check
# ---------------------------------------------------------------------------

# A check of the whole tile also marks the edges of its own tiles, so the
# count is a bound. The router's count stands in route_report.txt, and
# sign-off repeats the check at several tile sizes to part the two.
drt::check_drc -output_file $build/final_drc.rpt -marker_name final
set markers [[$block findMarkerCategory final] getMarkerCount]

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The extraction rules hold no via resistance, so the cuts take the kit's
# values from setRC.tcl.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Each corner reads the file for itself. Read once, the fast corner keeps
# the slow corner's reduced parasitics. The SDC is read again in between,
# so that each port budget takes its reference pin from extracted arrivals.
foreach timing_corner $corners {
    read_spef -corner $timing_corner $build/final.spef
}
read_sdc constraints/$design.$mode.sdc
foreach timing_corner $corners {
    read_spef -corner $timing_corner $build/final.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_stage final

set stage final
set stage_figures [dict create drc_markers $markers]
source flow/stage_report.tcl

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    -corner SS > $build/final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    -corner FF >> $build/final_paths.txt
