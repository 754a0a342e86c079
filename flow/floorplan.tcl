# ---------------------------------------------------------------------------
# floorplan.tcl : outline, tracks, pins, macros, taps and scan flops
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_design synth

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell area after scan replacement
# ---------------------------------------------------------------------------

# The scan swap below grows every flop, so the outline is sized for the
# scan masters rather than for the synthesized ones.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# ---------------------------------------------------------------------------
# Outline and level floorplan
# ---------------------------------------------------------------------------

source flow/$design.floorplan.tcl

# ---------------------------------------------------------------------------
# Taps and end caps
# ---------------------------------------------------------------------------

# A distance of 25 um keeps every cell within the kit's 30 um of a tap.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 2 \
    -halo_width_y 2

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source flow/scan_swap.tcl

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "core %.3f x %.3f um, utilization %.1f %%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/floorplan.odb
