# ---------------------------------------------------------------------------
# engine_global_place.tcl : engine placement with unbuffered bus wires
# ---------------------------------------------------------------------------

# Each vector bus wire runs from its first stage in the north band to its
# second at the foot of the spine. Repair would put two repeaters a wire in
# the spine, whose 8.6 um then carry 1,024 of them and overflow. The wires
# instead stay unbuffered and run on M7 over the tile edges, driven by an
# INVx4 beside the first stage. Over 300 um of M7 that is about 120 ps.
proc bus_drivers {} {
    global block
    set drivers {}
    foreach flop [$block getInsts] {
        if {![string match {u_vector_bus.north_*} [$flop getName]]} {
            continue
        }
        foreach load [[[$flop findITerm QN] getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![regexp {^INV} [[$inst getMaster] getName]]} {
                continue
            }
            foreach sink [[[$inst findITerm Y] getNet] getITerms] {
                if {[string match {u_vector_bus.south_*} [[$sink getInst] getName]]} {
                    lappend drivers [list $inst $flop]
                    break
                }
            }
        }
    }
    if {[llength $drivers] != 513} {
        error "found [llength $drivers] vector bus wires, 513 expected"
    }
    return $drivers
}

# Synthesis leaves one tie-high cell for every SRAM write mask and one
# tie-low cell for the partial sums into tile row 0, nets of 1,665 and 864
# pins across the die. Each pin gets a tie cell of its own ahead of global
# placement, which places them.
rename global_placement global_placement_all
proc global_placement {args} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

    # The drivers stay fixed beside their flops through global placement,
    # whose timing-driven repair would otherwise buffer their inputs from
    # wherever it first put them.
    set driver_master [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
    set drivers [bus_drivers]
    foreach pair $drivers {
        lassign $pair inverter flop
        lassign [$flop getLocation] x y
        $inverter swapMaster $driver_master
        $inverter setLocation $x $y
        $inverter setPlacementStatus FIRM
        [[$inverter findITerm Y] getNet] setDoNotTouch 1
    }

    global_placement_all {*}$args

    foreach pair $drivers {
        [lindex $pair 0] setPlacementStatus PLACED
    }
    puts "vector bus: [llength $drivers] wires left unbuffered"
}

source flow/global_place.tcl
