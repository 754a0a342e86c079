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

set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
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

# A macro's pins face the logic, never the die's nearest edge.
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
foreach bterm [$block getBTerms] {
    lassign [pin_box $bterm] layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top} {
        lappend problems "[$bterm getName] is on $layer, above $limit_layer"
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm [format $scan_head $chain]] getNet]
    set tail [subst $scan_tail]
    set length 0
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
    puts [format "     chain %2d: %5d flops" $chain $length]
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
