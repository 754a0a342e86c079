# ---------------------------------------------------------------------------
# abstract.tcl : tile LEF and one corner's Liberty view
# ---------------------------------------------------------------------------

# The views are read without the port driving cell, which write_timing_model
# would otherwise add to every arc.
set ::timing_model 1

source flow/setup.tcl
load_design place

file mkdir $build/views
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
