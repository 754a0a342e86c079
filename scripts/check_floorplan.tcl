# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source flow/$design.cfg.tcl

read_db $build/$stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[info exists ::env(CHECK_CASE)]} {
    puts "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        incr failures
    } else {
        puts "PASS $name"
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Hardened tiles count neither as cells nor as core, so that a top is
# judged by its own logic and SRAMs.
set area 0
set tile_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master getName] eq "gemm_tile"} {
        set tile_area [expr {$tile_area + $size}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set area [expr {$area + $size}]
    }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) - $tile_area)}]
puts [format "     utilization %.1f %%" $utilization]
set problems {}
if {abs($utilization - 100.0 * $target_utilization) > $utilization_tolerance} {
    lappend problems [format "utilization %.1f %% against %.0f %% +- %.0f" \
        $utilization [expr {100.0 * $target_utilization}] $utilization_tolerance]
}
verdict utilization $problems

# ---------------------------------------------------------------------------
# Tap distance
# ---------------------------------------------------------------------------

# Each cell needs a tap within 30 um along both of its wells. The well at a
# row's lower edge is shared with the row below, the upper one with the row
# above.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend taps $row $x
    } else {
        lappend cells [list [$inst getName] $row $x]
    }
}
dict for {row positions} $taps {
    dict set taps $row [lsort -integer $positions]
}

proc nearest_tap {row x} {
    global taps
    if {![dict exists $taps $row]} {
        return 1e12
    }
    set best 1e12
    foreach position [dict get $taps $row] {
        set best [expr {min($best, abs($position - $x))}]
        if {$position > $x} {
            break
        }
    }
    return $best
}

set limit [expr {30 * $dbu}]
set problems {}
set rows [llength [$block getRows]]
foreach cell $cells {
    lassign $cell name row x
    set own [nearest_tap $row $x]
    set lower [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
    set upper [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
    if {$row == 0} {
        set lower $own
    }
    if {$row == $rows - 1} {
        set upper $own
    }
    if {max($lower, $upper) > $limit} {
        lappend problems "$name is [um [expr {max($lower, $upper)}]] um from a tap"
    }
}
verdict tap_distance $problems

# ---------------------------------------------------------------------------
# Pin sides and twins
# ---------------------------------------------------------------------------

proc pin_box {bterm} {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lindex $boxes 0]
}

proc side {box} {
    global die
    lassign $box layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    return inside
}

set signals [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]

set problems {}
foreach bterm $signals {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend problems "$name has no pin shape"
        continue
    }
    set expected ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        lappend problems "$name has no side in pin_sides"
    } elseif {[side $box] ne $expected} {
        lappend problems "$name lies [side $box], not $expected"
    }
}
verdict pin_sides $problems

# Twins sit on one track: the same y across west and east, the same x
# across north and south.
set problems {}
foreach {input output} $pin_twins {
    foreach bterm $signals {
        set name [$bterm getName]
        if {![string match $input $name]} {
            continue
        }
        set twin_name [string map [list [string trimright $input *] [string trimright $output *]] $name]
        set twin [$block findBTerm $twin_name]
        if {$twin eq "NULL"} {
            lappend problems "$name has no twin $twin_name"
            continue
        }
        lassign [pin_box $bterm] layer x0 y0 x1 y1
        lassign [pin_box $twin] twin_layer u0 v0 u1 v1
        set horizontal [expr {[side [pin_box $bterm]] in {west east}}]
        if {$horizontal && $y0 + $y1 != $v0 + $v1 || !$horizontal && $x0 + $x1 != $u0 + $u1 || $layer ne $twin_layer} {
            lappend problems "$name and $twin_name are not on one track"
        }
    }
}
verdict pin_twins $problems

# Every signal pin on a track of its layer
set problems {}
foreach bterm $signals {
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer eq ""} {
        continue
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set center [expr {($y0 + $y1) / 2}]
    } else {
        set tracks [$grid getGridX]
        set center [expr {($x0 + $x1) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
        lappend problems "[$bterm getName] on $layer at [um $center] um is off its tracks"
    }
}
verdict pin_tracks $problems

# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------

# A macro's pins face the logic, never the die's nearest edge, a tile or
# another macro.
set blocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

# Distance from a macro's face to the nearest block in front of it
proc block_room {inst face} {
    global blocks
    set box [$inst getBBox]
    set room 1e12
    foreach other $blocks {
        set near [$other getBBox]
        if {$other eq $inst} {
            continue
        }
        if {$face in {west east}} {
            if {[$near yMin] >= [$box yMax] || [$box yMin] >= [$near yMax]} {
                continue
            }
            set gap [expr {$face eq "west" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
        } else {
            if {[$near xMin] >= [$box xMax] || [$box xMin] >= [$near xMax]} {
                continue
            }
            set gap [expr {$face eq "south" ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
        }
        if {$gap >= 0} {
            set room [expr {min($room, $gap)}]
        }
    }
    return $room
}

set problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "gemm_tile"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set box [$inst getBBox]
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set faces [lsort -integer -index 1 [list \
        [list west  [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - [$core xMin]}]] \
        [list east  [expr {[$box xMax] - $pin_x}] [expr {[$core xMax] - [$box xMax]}]] \
        [list south [expr {$pin_y - [$box yMin]}] [expr {[$box yMin] - [$core yMin]}]] \
        [list north [expr {[$box yMax] - $pin_y}] [expr {[$core yMax] - [$box yMax]}]]]]
    lassign [lindex $faces 0] face depth room
    if {$room < [expr {2 * $dbu}]} {
        lappend problems "[$inst getName] faces its pins $face into the core's edge"
    } elseif {[block_room $inst $face] < [expr {2 * $dbu}]} {
        lappend problems "[$inst getName] faces its pins $face into another block"
    }
}
verdict macro_orientation $problems

# ---------------------------------------------------------------------------
# Channels between tiles
# ---------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gemm_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set problems {}
foreach tile $tiles {
    lassign $tile name x0 y0 x1 y1
    set east ""
    set south ""
    foreach other $tiles {
        lassign $other other_name u0 v0 u1 v1
        if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1 && ($east eq "" || $u0 < $east)} {
            set east $u0
        }
        if {$u0 < $x1 && $x0 < $u1 && $v1 <= $y0 && ($south eq "" || $v1 > $south)} {
            set south $v1
        }
    }
    if {$east ne "" && $east - $x1 > $max_channel * $dbu} {
        lappend problems "channel east of $name is [um [expr {$east - $x1}]] um"
    }
    if {$south ne "" && $y0 - $south > $max_channel * $dbu} {
        lappend problems "channel south of $name is [um [expr {$y0 - $south}]] um"
    }
}
verdict channels $problems

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------

# Tiles abut in rows and columns, except across the spine between the two
# halves of the array, which holds only repeaters and the clock trunk.
if {[info exists spine_width]} {
    set column_xs [lsort -integer -unique [lmap tile $tiles {lindex $tile 1}]]
    set row_ys [lsort -integer -unique [lmap tile $tiles {lindex $tile 2}]]
    set west_half [lindex $column_xs [expr {[llength $column_xs] / 2 - 1}]]
    set problems {}
    foreach tile $tiles {
        lassign $tile name x0 y0 x1 y1
        set east_column [lindex $column_xs [expr {[lsearch $column_xs $x0] + 1}]]
        set south_row [lindex $row_ys [expr {[lsearch $row_ys $y0] - 1}]]
        foreach other $tiles {
            lassign $other other_name u0 v0 u1 v1
            set expected [expr {$x0 == $west_half ? round($spine_width * $dbu) : 0}]
            if {$v0 == $y0 && $u0 == $east_column && $u0 - $x1 != $expected} {
                lappend problems "gap east of $name is [um [expr {$u0 - $x1}]] um, not [um $expected] um"
            }
            if {$u0 == $x0 && $v0 == $south_row && $y0 != $v1} {
                lappend problems "gap south of $name is [um [expr {$y0 - $v1}]] um"
            }
        }
    }

    set spine_x0 [expr {$west_half + round([lindex $tiles 0 3] - [lindex $tiles 0 1])}]
    set spine_x1 [lindex $column_xs [expr {[llength $column_xs] / 2}]]
    set rows_y0 [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 2}]]
    set rows_y1 [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 4}]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [[$inst getMaster] getName]
        if {[$box xMax] > $spine_x0 && [$box xMin] < $spine_x1 && [$box yMax] > $rows_y0 && [$box yMin] < $rows_y1 &&
            ![regexp {^(BUF|HB|INV|TAPCELL)} $master]} {
            lappend problems "[$inst getName] ($master) sits in the spine"
        }
    }
    verdict spine $problems

    # Connections are followed through repeaters. One crosses the spine when
    # its ends lie west and east of it within the tile rows and the two tile
    # columns beside it. One runs along it when its ends lie in the north and
    # south bands, both within a tile width of the spine or with a repeater
    # in the spine between them, as the unrepeated bus wires over the tile
    # edges do. Others that join the two halves run around the array through
    # the bands.
    proc pin_xy {term} {
        if {[string match *dbBTerm* $term]} {
            set box [$term getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lassign [$term getAvgXY] found x y
        return [list $x $y]
    }

    proc is_repeater {inst} {
        return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
    }

    proc follow {net in_spine} {
        global spine_x0 spine_x1 rows_y0 rows_y1
        set ends {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lassign [pin_xy $iterm] x y
                set inside [expr {$in_spine || ($x > $spine_x0 && $x < $spine_x1 && $y > $rows_y0 && $y < $rows_y1)}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend ends {*}[follow [$output getNet] $inside]
                    }
                }
            } else {
                lappend ends [concat [pin_xy $iterm] $in_spine]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [concat [pin_xy $bterm] $in_spine]
            }
        }
        return $ends
    }

    set middle [expr {($spine_x0 + $spine_x1) / 2}]
    set reach  [expr {[lindex $tiles 0 3] - [lindex $tiles 0 1] + ($spine_x1 - $spine_x0) / 2}]
    set across 0
    set along 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            if {[is_repeater [$driver getInst]]} {
                continue
            }
            set start [pin_xy $driver]
        } else {
            set inputs [lmap bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} continue
                set bterm
            }]
            if {![llength $inputs] || [[lindex $inputs 0] getName] in {clk pclk}} {
                continue
            }
            set start [pin_xy [lindex $inputs 0]]
        }
        lassign $start x y
        set crossed 0
        set bused 0
        foreach end [follow $net 0] {
            lassign $end u v in_spine
            if {$y > $rows_y0 && $y < $rows_y1 && $v > $rows_y0 && $v < $rows_y1 && ($x - $middle) * ($u - $middle) < 0 &&
                abs($x - $middle) < $reach && abs($u - $middle) < $reach} {
                set crossed 1
            }
            set near [expr {abs($x - $middle) < $reach && abs($u - $middle) < $reach}]
            if {($in_spine || $near) && (($y >= $rows_y1 && $v <= $rows_y0) || ($y <= $rows_y0 && $v >= $rows_y1))} {
                set bused 1
            }
        }
        incr across $crossed
        incr along $bused
    }

    set west_pins 0
    foreach mterm [[[ord::get_db] findMaster gemm_tile] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [[$mterm getBBox] xMin] == 0} {
            incr west_pins
        }
    }
    set bus_width 0
    foreach {input output} $pin_twins {
        foreach bterm $signals {
            if {[string match $input [$bterm getName]] && [side [pin_box $bterm]] eq "north"} {
                incr bus_width
            }
        }
    }
    set tile_rows [llength [lsort -unique [lmap tile $tiles {lindex $tile 2}]]]
    set expected [expr {$tile_rows * $west_pins + $bus_width}]
    puts [format "     %d connections across the spine between tiles, %d along it between the bands" $across $along]
    set problems {}
    if {$across + $along != $expected} {
        lappend problems "[expr {$across + $along}] connections cross the spine, not $tile_rows x $west_pins tile signals and $bus_width bus wires"
    }
    verdict spine_crossings $problems
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# The flow's top layer and every pin stay at or under the specification's
# top routing layer.
set limits [read [open signoff/$design.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
set top [[$tech findLayer $limit_layer] getRoutingLevel]
set problems {}
if {[[$tech findLayer $top_routing_layer] getRoutingLevel] > $top} {
    lappend problems "the flow routes up to $top_routing_layer, above $limit_layer"
}
foreach bterm $signals {
    lassign [pin_box $bterm] layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top} {
        lappend problems "[$bterm getName] is on $layer, above $limit_layer"
    }
}

# Supply pins reach the top supply layer, and no supply pin or strap lies
# above it.
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
set supply_top [[$tech findLayer $supply_layer] getRoutingLevel]
foreach net {VDD VSS} {
    set levels {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            lappend levels [[$box getTechLayer] getRoutingLevel]
        }
    }
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend levels [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
    set highest [tcl::mathfunc::max {*}$levels]
    if {$highest != $supply_top} {
        lappend problems "$net reaches [[$tech findRoutingLayer $highest] getName], not $supply_layer"
    }
}
verdict routing_layers $problems

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each chain is followed from its head through SI and QN to its tail, and
# every scan flop must lie on exactly one chain.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
            set next [scan_load [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

set problems {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm [format $scan_head $chain]] getNet]
    set tail [subst $scan_tail]
    set length 0
    set last ""
    while {1} {
        set si [scan_load $net]
        if {$si eq ""} {
            break
        }
        set inst [$si getInst]
        if {[dict exists $visited [$inst getName]]} {
            lappend problems "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set visited [$inst getName] $chain
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    set reached 0
    set end [$tail getNet]
    while {$end ne "NULL"} {
        if {$end eq $net} {
            set reached 1
            break
        }
        set driver [$end getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set end [[[$driver getInst] findITerm A] getNet]
    }
    if {!$reached} {
        lappend problems "chain $chain stops after $length flops short of its tail"
    }
    foreach pattern $sync_first_stage {
        if {$last ne "" && [string match $pattern [string map {\\ ""} [$last getName]]]} {
            lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    lappend lengths $length
    puts [format "     chain %2d: %5d flops" $chain $length]
}
# Chains are cut at the ceiling of an equal share, so the last may fall
# short by less than one flop for each chain.
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] >= $scan_chains} {
    lappend problems "chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![dict exists $visited [$inst getName]]} {
            lappend problems "[$inst getName] is on no chain"
        }
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            lappend problems "[$inst getName] has no scan enable"
        }
    }
}
verdict scan_chains $problems

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
