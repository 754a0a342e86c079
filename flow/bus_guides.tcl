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

# Boxes {x0 y0 x1 y1} of the tile instances
proc tile_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gemm_tile"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Bounding box of the tile instances
proc array_box {} {
    set boxes [tile_boxes]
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

# Each two-pin net with its pins' mean x: {net x}
proc mean_x_order {nets} {
    set order {}
    foreach net $nets {
        set sum 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            incr sum $x
        }
        lappend order [list $net [expr {$sum / 2}]]
    }
    return $order
}

# The gcell column with room left whose centre lies nearest to want, and
# its distance; an empty column when none has room
proc nearest_column {xs columns capacity want} {
    set best ""
    set best_distance ""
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
    return [list $best $best_distance]
}

# Guides at a pin in a band: M1 to M3 at the pin's gcell, M3 to M6 along
# the band from it to the column c0..c1, one gcell row either side of the
# pin's inside the band, and the via to M7 at the column. Returns the
# rows' span {b0 b1}.
proc band_end_guides {net iterm c0 c1 xs ys top_row bottom_row ay1} {
    set tech [ord::get_db_tech]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set L($name) [$tech findLayer $name]
    }
    lassign [$iterm getAvgXY] found x y
    lassign [gcell_span $xs $x] x0 x1
    lassign [gcell_span $ys $y] y0 y1
    set row [expr {$y1 - $y0}]
    if {$y > $ay1} {
        set b0 [expr {min($y0, max($top_row, $y0 - $row))}]
        set b1 [expr {$y1 + $row}]
    } else {
        set b0 [expr {$y0 - $row}]
        set b1 [expr {max($y1, min($bottom_row, $y1 + $row))}]
    }
    set guide [odb::dbGuide_create $net $L(M1) $L(M2) [guide_rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm 1
    odb::dbGuide_create $net $L(M2) $L(M3) [guide_rect $x0 $y0 $x1 $y1] 0
    set band [guide_rect [expr {min($x0, $c0)}] $b0 [expr {max($x1, $c1)}] $b1]
    foreach {name next} {M3 M4 M4 M5 M5 M6} {
        odb::dbGuide_create $net $L($name) $L($next) $band 0
    }
    odb::dbGuide_create $net $L(M6) $L(M6) $band 0
    odb::dbGuide_create $net $L(M6) $L(M7) [guide_rect $c0 $b0 $c1 $b1] 0
    return [list $b0 $b1]
}

# Band rows: the first gcell row wholly above the array and the last wholly
# below it
proc band_rows {ys ay0 ay1} {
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
    return [list $top_row $bottom_row]
}

# Tracks from low (inclusive) to high (exclusive) that lie in none of the
# blocked spans {from to}
proc free_tracks {tracks low high spans} {
    set free 0
    foreach track $tracks {
        if {$track < $low || $track >= $high} {
            continue
        }
        set clear 1
        foreach span $spans {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    return $free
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
        set free [free_tracks $tracks $x0 $x1 $straps]
        set take [expr {int($free * $ratio)}]
        if {$take > 0} {
            dict set capacity $i $take
        }
    }
    return $capacity
}

# Not called by the flow since R10a, where the closing ECO repeats the bus
# and guides each half (repeated_guides below); kept for the R09f to R09h
# runs that it made.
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
    lassign [band_rows $ys $ay0 $ay1] top_row bottom_row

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
    set order [mean_x_order $nets]
    set shifts {}
    set used [dict create]
    foreach pair [lsort -integer -index 1 $order] {
        lassign $pair net want
        lassign [nearest_column $xs $columns $capacity $want] best best_distance
        dict incr capacity $best -1
        dict set used $best 1
        lappend shifts $best_distance
        set c0 [lindex $xs $best]
        set c1 [lindex $xs [expr {$best + 1}]]

        $net clearGuides
        set ends {}
        foreach iterm [$net getITerms] {
            lappend ends {*}[band_end_guides $net $iterm $c0 $c1 $xs $ys $top_row $bottom_row $ay1]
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

# ---------------------------------------------------------------------------
# Repeaters at the middle of the array
# ---------------------------------------------------------------------------

# With the guides above and INVx13 drivers, the bus's slew at stage 2 was
# still 0.75 ns on R09f (S17), against 320 ps: the 302 um wire needs a
# repeater at its middle. The only place for it is the spine, and over the
# tiles beside the spine only M7 runs north to south, so each wire leaves
# its M7 column on M6 across the tile edge to its repeater and comes back
# the same way. The tiles' abstract covers M6 whole, but the tile lays
# only its supply straps and 74 short wires there; the closing ECO
# therefore reads the tile's abstract with its M6 shapes in detail
# (flow/tile_route_lef.py, tile_m6_detail below).

# The tile instances take the master of the abstract with M6 in detail.
# It is read as a library of its own, since a master's obstructions can't
# be changed once read; the master keeps the name gemm_tile, so the
# database's DEF and netlist name the tile as before.
proc tile_m6_detail {lef} {
    set db [ord::get_db]
    set libs_before [lmap lib [$db getLibs] {$lib getName}]
    read_lef -library $lef
    set detailed ""
    foreach lib [$db getLibs] {
        if {[lsearch -exact $libs_before [$lib getName]] < 0} {
            set detailed [$lib findMaster gemm_tile]
        }
    }
    if {$detailed eq "" || $detailed eq "NULL"} {
        error "tile_m6_detail: $lef gives no master gemm_tile"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "gemm_tile"} {
            if {![$inst swapMaster $detailed]} {
                error "tile_m6_detail: [$inst getName] does not take the detailed master"
            }
            incr swapped
        }
    }
    set m6 [[ord::get_db_tech] findLayer M6]
    set shapes [llength [lmap box [$detailed getObstructions] {expr {[$box getTechLayer] eq $m6 ? 1 : [continue]}}]]
    puts "bus: $swapped tiles read with $shapes M6 obstruction shapes in place of one"
    return $swapped
}

# The channel between the second and third tile columns
proc spine_span {} {
    set edges [lsort -unique -integer -index 0 [lmap box [tile_boxes] {list [lindex $box 0] [lindex $box 2]}]]
    set gaps {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set east [lindex $edges $i 1]
        set west [lindex $edges [expr {$i + 1}] 0]
        if {$west > $east} {
            lappend gaps [list $east $west]
        }
    }
    if {[llength $gaps] != 1} {
        error "spine_span: [llength $gaps] gaps between tile columns, expected one"
    }
    return [lindex $gaps 0]
}

# Free M6 tracks in each gcell row beside the spine: tracks clear by one
# pitch of every M6 shape of the tiles within reach of the spine
proc m6_row_capacity {ys reach} {
    set block [ord::get_db_block]
    set m6    [[ord::get_db_tech] findLayer M6]
    set pitch [$m6 getPitch]
    lassign [spine_span] sx0 sx1
    set tracks [[$block findTrackGrid $m6] getGridY]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "gemm_tile"} {
            continue
        }
        lassign [$inst getLocation] ix iy
        foreach box [[$inst getMaster] getObstructions] {
            if {[$box getTechLayer] ne $m6} {
                continue
            }
            set x0 [expr {$ix + [$box xMin]}]
            set x1 [expr {$ix + [$box xMax]}]
            if {$x1 < $sx0 - $reach || $x0 > $sx1 + $reach} {
                continue
            }
            lappend blocked [list [expr {$iy + [$box yMin] - $pitch}] [expr {$iy + [$box yMax] + $pitch}]]
        }
    }
    set capacity [dict create]
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set y0 [lindex $ys $i]
        set y1 [lindex $ys [expr {$i + 1}]]
        dict set capacity $i [free_tracks $tracks $y0 $y1 $blocked]
    }
    return $capacity
}

# Each crossing net gets a repeater in the spine at a gcell row near the
# middle of the array. Its M7 column is chosen as in bus_guides; the
# net's two M6 runs to the repeater and back take two of the row's free M6
# tracks on its side of the spine, with at most 'ratio' of them in use,
# and rows are filled outward from the middle. The repeater stands in the
# spine's half on the column's side. The net keeps its driver and now ends
# at the repeater; a new net runs from the repeater to the old sink.
# Returns a list of {north_net south_net repeater column}.
proc bus_repeaters {master_name {ratio 0.5} {column_ratio 0.75}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "bus_repeaters: the database has no gcell grid"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "bus_repeaters: no master $master_name"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lassign [array_box] ax0 ay0 ax1 ay1
    lassign [spine_span] sx0 sx1
    set mid_x [expr {($sx0 + $sx1) / 2}]
    set mid_y [expr {($ay0 + $ay1) / 2}]

    # Columns, nearest to each net's pins' mean x
    set capacity [column_capacity $xs $column_ratio]
    set columns [lsort -integer [dict keys $capacity]]
    set order [mean_x_order [crossing_nets]]
    set assigned {}
    foreach pair [lsort -integer -index 1 $order] {
        lassign $pair net want
        lassign [nearest_column $xs $columns $capacity $want] best best_distance
        if {$best eq ""} {
            error "bus_repeaters: no M7 column left for [$net getName]"
        }
        dict incr capacity $best -1
        lappend assigned [list $net $best [expr {([lindex $xs $best] + [lindex $xs [expr {$best + 1}]]) / 2}]]
    }

    # Rows outward from the middle, each side on its own
    set rows {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set centre [expr {([lindex $ys $i] + [lindex $ys [expr {$i + 1}]]) / 2}]
        if {$centre > $ay0 && $centre < $ay1} {
            lappend rows [list $i [expr {abs($centre - $mid_y)}]]
        }
    }
    set rows [lmap row [lsort -integer -index 1 $rows] {lindex $row 0}]
    set m6_free [m6_row_capacity $ys [expr {$ax1 - $ax0}]]
    set per_row [dict create]
    foreach row $rows {
        dict set per_row $row [expr {int([dict get $m6_free $row] * $ratio / 2)}]
    }
    set side_rows [dict create west $per_row east $per_row]
    set side_next [dict create west 0 east 0]

    set width  [$master getWidth]
    set half   [expr {($sx1 - $sx0) / 2}]
    set result {}
    set count 0
    set reach 0
    foreach entry [lsort -integer -index 2 $assigned] {
        lassign $entry net column centre
        set side [expr {$centre < $mid_x ? "west" : "east"}]
        set row ""
        set left [dict get $side_rows $side]
        foreach candidate $rows {
            if {[dict get $left $candidate] > 0} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} {
            error "bus_repeaters: no M6 row left on the $side side for [$net getName]"
        }
        dict set left $row [expr {[dict get $left $row] - 1}]
        dict set side_rows $side $left
        set y [expr {([lindex $ys $row] + [lindex $ys [expr {$row + 1}]]) / 2}]
        set reach [expr {max($reach, abs($y - $mid_y))}]
        # Across the side's half of the spine, in turn
        set slot [dict get $side_next $side]
        dict incr side_next $side
        set slots [expr {max(1, int(($half - $width) / ($width + 200)))}]
        set offset [expr {($slot % $slots) * ($width + 200) + 100}]
        set x [expr {$side eq "west" ? $sx0 + $offset : $sx1 - $offset - $width}]

        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
            }
        }
        # The bus nets are dont_touch from the ECO stage on, and both
        # halves stay so.
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set repeater [odb::dbInst_create $block $master bus_repeater_$count]
        set south [odb::dbNet_create $block bus_repeater_${count}_net]
        $sink disconnect
        $sink connect $south
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $south
        $net setDoNotTouch $touch
        $south setDoNotTouch $touch
        $repeater setLocation $x [expr {$y - [$master getHeight] / 2}]
        $repeater setPlacementStatus PLACED
        lappend result [list $net $south $repeater $column]
        incr count
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "bus: %d repeaters (%s) in the spine, within %.1f um of the array's middle" \
        $count $master_name [expr {$reach / double($dbu)}]]
    return $result
}

# Guides of one half of a repeated net: from its pin in a band along the
# band to its column as in bus_guides, down the column on M7 to the
# repeater's gcell row, across on M6 to the repeater's gcell, and down to
# the repeater's pin.
proc half_guides {net band_iterm repeater_iterm c0 c1 xs ys top_row bottom_row} {
    set tech [ord::get_db_tech]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set L($name) [$tech findLayer $name]
    }
    lassign [array_box] ax0 ay0 ax1 ay1
    $net clearGuides

    lassign [band_end_guides $net $band_iterm $c0 $c1 $xs $ys $top_row $bottom_row $ay1] b0 b1

    lassign [$repeater_iterm getAvgXY] found rx ry
    lassign [gcell_span $xs $rx] r0 r1
    lassign [gcell_span $ys $ry] q0 q1
    odb::dbGuide_create $net $L(M7) $L(M7) \
        [guide_rect $c0 [expr {min($b0, $q0)}] $c1 [expr {max($b1, $q1)}]] 0
    odb::dbGuide_create $net $L(M6) $L(M7) [guide_rect $c0 $q0 $c1 $q1] 0
    odb::dbGuide_create $net $L(M6) $L(M6) [guide_rect [expr {min($c0, $r0)}] $q0 [expr {max($c1, $r1)}] $q1] 0
    foreach {name next} {M5 M6 M4 M5 M3 M4 M2 M3} {
        odb::dbGuide_create $net $L($name) $L($next) [guide_rect $r0 $q0 $r1 $q1] 0
    }
    set guide [odb::dbGuide_create $net $L(M1) $L(M2) [guide_rect $r0 $q0 $r1 $q1] 0]
    $guide setIsConnectedToTerm 1
}

# Guides of the repeated nets, after the global route
proc repeated_guides {repeated} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lassign [array_box] ax0 ay0 ax1 ay1
    lassign [band_rows $ys $ay0 $ay1] top_row bottom_row
    foreach entry $repeated {
        lassign $entry north south repeater column
        set c0 [lindex $xs $column]
        set c1 [lindex $xs [expr {$column + 1}]]
        set driver ""
        foreach iterm [$north getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set sink ""
        foreach iterm [$south getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
            }
        }
        if {$driver eq "" || $sink eq ""} {
            error "repeated_guides: [$north getName] or [$south getName] lost a pin"
        }
        half_guides $north $driver [$repeater findITerm A] $c0 $c1 $xs $ys $top_row $bottom_row
        half_guides $south $sink [$repeater findITerm Y] $c0 $c1 $xs $ys $top_row $bottom_row
    }
    puts "bus: guides for [expr {2 * [llength $repeated]}] nets of [llength $repeated] repeaters"
    return [llength $repeated]
}
