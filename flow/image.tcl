# ---------------------------------------------------------------------------
# image.tcl : layout picture of a placed or routed stage
# ---------------------------------------------------------------------------

set design $::env(DESIGN)
set build  [file normalize $::env(BUILD_DIR)]
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage.odb

# Placement density under the M6 straps, with the pins and macros
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

# The routed stages show the clock tree's wires in place of the density
# map. With every signal wire the picture is a texture ten times larger.
if {$stage ne "place"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/Clock" visible true
}
gui::fit

# The whole die at 600 pixels across. Without an area the offscreen
# viewer has no size and writes no image.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 600 $build/$stage.png

exit
