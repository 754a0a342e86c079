# ---------------------------------------------------------------------------
# engine_finish.tcl : the finish stage on the engine's ECO database
# ---------------------------------------------------------------------------

# The finish stage of flow/finish.tcl, which loads the routed database,
# here loads the mend stage's database instead, or another stage's where
# FINISH_FROM names it (fix: the fix stage's, as for R13f; close: the
# closing ECO's, as for R10a; eco: the ECO stage's, as for R09e).
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "mend"}]
rename source source_file
proc source {file} {
    uplevel 1 [list source_file $file]
    if {$file eq "flow/setup.tcl"} {
        rename load_design load_design_stage
        proc load_design {stage} {
            load_design_stage [expr {$stage eq "route" ? $::finish_from : $stage}]
        }
    }
}

# Abutted tile pins touch, so the 5,572 nets between them had no wire, and
# extraction gave them no parasitics: sign-off's parasitics check counted
# them as unrouted (S12). Each such net gets one straight segment on its
# pins' layer from the centre of one pin to the centre of the other, which
# lies inside the two pin shapes (an M4 pin is 0.240 um by 0.024 um, as
# wide as the wire, and an M5 pin the same upright), so that the layout's
# shapes stay as they were and extraction reads the join. Run before the
# database is written.
proc wire_abutted_pins {} {
    set block [ord::get_db_block]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
            continue
        }
        set pins {}
        foreach iterm $iterms {
            set mpins [[$iterm getMTerm] getMPins]
            set boxes [[lindex $mpins 0] getGeometry]
            if {![[[$iterm getInst] getMaster] isBlock] || [llength $mpins] != 1 || [llength $boxes] != 1} {
                break
            }
            set box [$iterm getBBox]
            lappend pins [list [[lindex $boxes 0] getTechLayer] $box]
        }
        if {[llength $pins] != 2} {
            continue
        }
        lassign $pins first second
        lassign $first layer a
        lassign $second other b
        set touching [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
                            [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
        if {!$touching || $layer ne $other} {
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {([$a xMin] + [$a xMax]) / 2}] [expr {([$a yMin] + [$a yMax]) / 2}]
        $encoder addITerm [lindex $iterms 0]
        $encoder addPoint [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
        $encoder addITerm [lindex $iterms 1]
        $encoder end
        incr wired
    }
    puts "abutted tile pins wired: $wired"
}

# The closing ECO moves the tiles to a master read from the abstract with
# the tile's M6 in detail (flow/bus_guides.tcl, tile_m6_detail), and the
# first master of that name, read with the whole-M6 abstract, stays in the
# database unused. Sign-off's macros check takes the first master of each
# name, so a library whose masters no instance uses and that another
# library holds by the same names is removed.
proc drop_replaced_libs {} {
    set db [ord::get_db]
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set used [[$inst getMaster] getLib] 1
    }
    foreach lib [$db getLibs] {
        if {[dict exists $used $lib] || ![llength [$lib getMasters]]} {
            continue
        }
        set replaced 1
        foreach master [$lib getMasters] {
            set found 0
            foreach other [$db getLibs] {
                if {$other ne $lib && [$other findMaster [$master getName]] ne "NULL"} {
                    set found 1
                }
            }
            set replaced [expr {$replaced && $found}]
        }
        if {$replaced} {
            puts "finish: library [$lib getName] replaced by a later one and removed"
            odb::dbLib_destroy $lib
        }
    }
}

rename write_db write_db_file
proc write_db {file} {
    if {[file tail $file] eq "final.odb"} {
        wire_abutted_pins
        drop_replaced_libs
    }
    write_db_file $file
}

source_file flow/finish.tcl
