# ---------------------------------------------------------------------------
# engine_finish.tcl : the finish stage on the engine's ECO database
# ---------------------------------------------------------------------------

# The finish stage of flow/finish.tcl, which loads the routed database,
# here loads the ECO stage's database instead.
rename source source_file
proc source {file} {
    uplevel 1 [list source_file $file]
    if {$file eq "flow/setup.tcl"} {
        rename load_design load_design_stage
        proc load_design {stage} {
            load_design_stage [expr {$stage eq "route" ? "eco" : $stage}]
        }
    }
}
source_file flow/finish.tcl
