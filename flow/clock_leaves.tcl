# ---------------------------------------------------------------------------
# clock_leaves.tcl : clock tree helpers shared by the engine's tree and ECO
# ---------------------------------------------------------------------------

# The clock gate above a leaf's driver, or nothing
proc leaf_gate {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return ""
}
