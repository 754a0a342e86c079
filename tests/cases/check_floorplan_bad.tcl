# ---------------------------------------------------------------------------
# check_floorplan_bad.tcl : tile with a stray pin and a broken chain
# ---------------------------------------------------------------------------

# Move the east twin of act_in[5] one M4 track up
set bterm [$block findBTerm {act_out[5]}]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus PLACED

# Open the scan input of one flop
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
