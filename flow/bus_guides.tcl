# ---------------------------------------------------------------------------
# bus_guides.tcl : guides and drivers of the nets that cross the tile array
# ---------------------------------------------------------------------------

# The vector bus's 512 data wires and its valid run from stage 1 in the
# north band to stage 2 in the south band, 302 um across the array. The
# specification lays them on M5 in the spine and on M7 over it and the
# adjoining tile edges (doc/specification.rst, 6.2). The global router left
# them to itself put most of them on M3 and M5 in the 8.6 um spine, where
# their slew at SS reached 1.47 ns against 320 ps (S15, electrical), and
# took the rest down M7 over the tiles and sideways on M6 into the spine
# at mid height, where the tiles leave no horizontal layer: 48 M6 shorts
# with the tiles' supply straps at sign-off (S15, routing and lvs).
#
# Each net whose two pins lie in the north and south bands therefore gets
# guides of its own: from each pin's gcell along its band on M3 to M6 to a
# gcell column of its own, and that column straight down M7 from band to
# band. Columns are taken nearest to the mean of the net's pin x, over
# the spine and the tile edges beside it, up to half of a column's free M7
# tracks; columns with the supply's M7 straps lose the tracks those cover,
# and the columns of the tile clock drops stay free.

# Nets with one pin above the array and one below it
proc crossing_nets {} {
    set block [ord::get_db_block]
    lassign [array_box] ax0 ay0 ax1 ay1
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} {
            continue
        }
        set above 0
        set below 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {$y > $ay1} {
                incr above
            } elseif {$y < $ay0} {
                incr below
            }
        }
        if {$above == 1 && $below == 1} {
            lappend nets $net
        }
    }
    return $nets
}

# Bounding box of the tile instances
proc array_box {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gemm_tile"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "array_box: no tile instance"
    }
    return [list \
        [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
        [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# Each crossing net's driver becomes the strongest inverter or buffer of
# its threshold voltage, since the data reach stage 2 through 302 um of
# wire. On R09f, with these drivers and the guides below, sign-off read
# up to 0.75 ns of slew at stage 2 (1.47 ns on R09e), still over the
# 320 ps limit: the wire alone needs a repeater at its middle.
proc bus_drivers {nets} {
    set db [ord::get_db]
    set swapped 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            set strong ""
            if {[regexp {^INVx\w+_ASAP7_75t_(\w+)$} $name -> vt]} {
                set strong INVx13_ASAP7_75t_$vt
            } elseif {[regexp {^BUFx\w+_ASAP7_75t_(\w+)$} $name -> vt]} {
                set strong BUFx16f_ASAP7_75t_$vt
            }
            if {$strong eq "" || $strong eq $name} {
                continue
            }
            set master [$db findMaster $strong]
            if {$master eq "NULL"} {
                error "bus_drivers: no master $strong"
            }
            $inst swapMaster $master
            incr swapped
        }
    }
    puts "bus: $swapped drivers of crossing nets swapped for the strongest of their kind"
    return $swapped
}

# Free M7 tracks in each gcell column over the array: tracks clear of the
# supply straps by one pitch, outside the tile clock drops' columns
proc column_capacity {xs ratio} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m7    [$tech findLayer M7]
    set pitch [$m7 getPitch]
    lassign [array_box] ax0 ay0 ax1 ay1
    set tracks [[$block findTrackGrid $m7] getGridX]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m7 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
                    lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
                }
            }
        }
    }
    set drops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gemm_tile"} {
            set bar [[$inst findITerm clk] getBBox]
            lappend drops [expr {([$bar xMin] + [$bar xMax]) / 2}]
        }
    }
    set capacity [dict create]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        if {$x0 < $ax0 || $x1 > $ax1} {
            continue
        }
        set near_drop 0
        foreach drop $drops {
            if {abs(($x0 + $x1) / 2 - $drop) < 3 * ($x1 - $x0)} {
                set near_drop 1
            }
        }
        if {$near_drop} {
            continue
        }
        set free 0
        foreach track $tracks {
            if {$track < $x0 || $track >= $x1} {
                continue
            }
            set clear 1
            foreach strap $straps {
                if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
                    set clear 0
                    break
                }
            }
            incr free $clear
        }
        set take [expr {int($free * $ratio)}]
        if {$take > 0} {
            dict set capacity $i $take
        }
    }
    return $capacity
}

proc bus_guides {{ratio 0.5}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "bus_guides: no gcell grid, run the global route first"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layer [dict create]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        dict set layer $name [$tech findLayer $name]
    }
    lassign [array_box] ax0 ay0 ax1 ay1
    # Band rows: the gcell rows wholly outside the array
    set top_row [lindex $ys end]
    foreach y $ys {
        if {$y >= $ay1} {
            set top_row $y
            break
        }
    }
    set bottom_row [lindex $ys 0]
    foreach y $ys {
        if {$y <= $ay0} {
            set bottom_row $y
        }
    }

    # Nets in order of their pins' mean x, each to the nearest column
    # with room
    set capacity [column_capacity $xs $ratio]
    set columns [lsort -integer [dict keys $capacity]]
    set room 0
    dict for {i take} $capacity {
        incr room $take
    }
    set nets [crossing_nets]
    if {[llength $nets] > $room} {
        error "bus_guides: [llength $nets] crossing nets, room for $room"
    }
    set order {}
    foreach net $nets {
        set sum 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            incr sum $x
        }
        lappend order [list $net [expr {$sum / 2}]]
    }
    set shifts {}
    set used [dict create]
    foreach pair [lsort -integer -index 1 $order] {
        lassign $pair net want
        set best ""
        foreach i $columns {
            if {[dict get $capacity $i] <= 0} {
                continue
            }
            set centre [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
            if {$best eq "" || abs($centre - $want) < $best_distance} {
                set best $i
                set best_distance [expr {abs($centre - $want)}]
            }
        }
        dict incr capacity $best -1
        dict set used $best 1
        lappend shifts $best_distance
        set c0 [lindex $xs $best]
        set c1 [lindex $xs [expr {$best + 1}]]

        $net clearGuides
        set ends {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lassign [gcell_span $xs $x] x0 x1
            lassign [gcell_span $ys $y] y0 y1
            # One gcell row either side of the pin's, inside the band
            set row [expr {$y1 - $y0}]
            if {$y > $ay1} {
                set b0 [expr {min($y0, max($top_row, $y0 - $row))}]
                set b1 [expr {$y1 + $row}]
            } else {
                set b0 [expr {$y0 - $row}]
                set b1 [expr {max($y1, min($bottom_row, $y1 + $row))}]
            }
            lappend ends $b0 $b1
            set guide [odb::dbGuide_create $net [dict get $layer M1] [dict get $layer M2] \
                [guide_rect $x0 $y0 $x1 $y1] 0]
            $guide setIsConnectedToTerm 1
            odb::dbGuide_create $net [dict get $layer M2] [dict get $layer M3] [guide_rect $x0 $y0 $x1 $y1] 0
            set band [guide_rect [expr {min($x0, $c0)}] $b0 [expr {max($x1, $c1)}] $b1]
            foreach {name next} {M3 M4 M4 M5 M5 M6} {
                odb::dbGuide_create $net [dict get $layer $name] [dict get $layer $next] $band 0
            }
            odb::dbGuide_create $net [dict get $layer M6] [dict get $layer M6] $band 0
            odb::dbGuide_create $net [dict get $layer M6] [dict get $layer M7] [guide_rect $c0 $b0 $c1 $b1] 0
        }
        odb::dbGuide_create $net [dict get $layer M7] [dict get $layer M7] \
            [guide_rect $c0 [tcl::mathfunc::min {*}$ends] $c1 [tcl::mathfunc::max {*}$ends]] 0
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "bus: %d crossing nets on %d M7 columns (room for %d), column %.2f um from the pins' mean x at most, %.2f on average" \
        [llength $nets] [dict size $used] $room [expr {[tcl::mathfunc::max 0 {*}$shifts] / double($dbu)}] \
        [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / double([llength $shifts]) / $dbu : 0}]]
    return [llength $nets]
}
