# ---------------------------------------------------------------------------
# abstract.tcl : tile hand-off views of one corner
# ---------------------------------------------------------------------------

# The views are read without the port driving cell, which write_timing_model
# would otherwise add to every arc.
set ::timing_model 1
set ::clock_tree_built 1

source flow/setup.tcl
load_design final

# The reference pin of each port budget is chosen again on the extracted
# arrivals, and the parasitics are read once more after the SDC's loads.
read_spef $build/final.spef
read_sdc constraints/$design.$mode.sdc
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# ---------------------------------------------------------------------------
# Views that do not depend on the corner
# ---------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/views/$design.v
    write_sdc -no_timestamp $build/views/$design.sdc
    file copy -force $build/final.spef $build/views/$design.spef
    file copy -force $build/final.gds $build/views/$design.gds
}
