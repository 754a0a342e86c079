# ---------------------------------------------------------------------------
# engine_clock_tree.tcl : engine clock tree with scripted tile and SRAM branches
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
source flow/clock_leaves.tcl
load_design place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Placement's repair buffers the scan enable's 8,700 loads as a chain of
# about 130 buffers, which reaches the far registers 5 ns after the pin.
# The chain is taken out and the loads get a tree of three levels, built
# from groups of neighbours.
set enable_buffers 0
proc buffer_group {members master name level} {
    global block enable_buffers
    incr enable_buffers
    set x 0
    set y 0
    foreach member $members {
        lassign $member iterm member_x member_y
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block $master ${name}_${level}_$enable_buffers]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach member $members {
        [lindex $member 0] connect $net
    }
    return [list [$buffer findITerm A] $x $y]
}

proc group_by_place {members size} {
    set strips [expr {max(1, int(sqrt([llength $members] / double($size))))}]
    set members [lsort -integer -index 1 $members]
    set per_strip [expr {int(ceil([llength $members] / double($strips)))}]
    set groups {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set column [lsort -integer -index 2 [lrange $members [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $size} {
            lappend groups [lrange $column $first [expr {$first + $size - 1}]]
        }
    }
    return $groups
}

set enable_root [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set enable_net [[$enable_root findITerm Y] getNet]
set enable_loads {}
set chain_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend chain_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend enable_loads [list $iterm $x $y]
        }
    }
}
foreach inst $chain_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach load $enable_loads {
    [lindex $load 0] disconnect
}

set level_masters {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set members $enable_loads
foreach master $level_masters level {1 2 3} size {20 16 8} {
    set next {}
    foreach group [group_by_place $members $size] {
        lappend next [buffer_group $group [$db findMaster $master] scan_enable $level]
    }
    set members $next
}
foreach member $members {
    [lindex $member 0] connect $enable_net
}
puts "scan enable: [llength $chain_buffers] chain buffers replaced, [llength $enable_loads] loads, [llength $members] top buffers"

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------------------
# Scan lockup latches
# ---------------------------------------------------------------------------

# Where a chain passes from a register of one clock to a register of the
# other, the two trees' insertions differ by up to 600 ps, which S07 showed
# as shift-mode hold misses of up to 515.7 ps on the pclk-to-clk links. Each
# such link gets a latch that the launching clock opens while low, beside
# the receiving flop, so that the data moves on half a cycle after the
# launching edge. The latch's clock pin hangs on the launching clock's
# port net and joins that clock's tree below.

# The clock port behind a clock pin, up through buffers and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The register or tile that launches the data on a scan input, back
# through buffers and inverters, with its clock port
proc scan_source {iterm} {
    global tile_master
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $tile_master} {
            return [list $inst clk]
        }
        if {[$master isSequential]} {
            return [list $inst [clock_port_of [$inst findITerm CLK]]]
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL"} {
        continue
    }
    lassign [scan_source $scan_input] source source_clock
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$source eq "" || $source_clock eq "" || $clock eq "" || $source_clock eq $clock} {
        continue
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    set net [odb::dbNet_create $block scan_lockup_${lockups}_net]
    lassign [$inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect [$scan_input getNet]
    [$latch findITerm CLK] connect [[$block findBTerm $source_clock] getNet]
    [$latch findITerm Q] connect $net
    $scan_input disconnect
    $scan_input connect $net
    puts "scan lockup $lockups: [$source getName] ($source_clock) -> [$inst getName] ($clock)"
    incr lockups
}
puts "scan lockups: $lockups"

# ---------------------------------------------------------------------------
# Clock root
# ---------------------------------------------------------------------------

set clock_net [[$block findBTerm $clock_port] getNet]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMax] + 2 * $dbu}]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put SRAMs and tiles on one macro tree, with the
# SRAMs clocked long before the registers that face them and the tiles'
# pins spread by the clustering. Both leave the net for the register tree
# and get branches of their own afterwards.
set sram_masters {fakeregfile_64x64 fakeram_256x128}
set sram_clock_pins [dict create]
set tile_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        set iterm [$inst findITerm clk]
        lappend tile_clock_pins $iterm
        $iterm disconnect
        continue
    }
    if {$master ni $sram_masters} {
        continue
    }
    foreach pin_name {clk rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend sram_clock_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "held out of the tree: [llength $tile_clock_pins] tiles, [dict size $sram_clock_pins] SRAMs"

# ---------------------------------------------------------------------------
# Branch buffers
# ---------------------------------------------------------------------------

set spine_master [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set drop_master  [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_buffers 0

proc branch_buffer {name master x y input {type CLOCK}} {
    global block branch_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $type
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    incr branch_buffers
    return $net
}

# A chain of buffers beside the root, from input to the returned net
proc delay_chain {name count input} {
    global leaf_master root_x root_y dbu
    set net $input
    for {set n 0} {$n < $count} {incr n} {
        set net [branch_buffer ${name}_$n $leaf_master [expr {$root_x + ($n % 8) * 2 * $dbu}] \
            [expr {$root_y + ($n / 8) * $dbu}] $net]
    }
    return $net
}

# Moves the loads of one net onto another
proc move_loads {loads net} {
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

# ---------------------------------------------------------------------------
# Array outline
# ---------------------------------------------------------------------------

set tiles_west [tcl::mathfunc::min {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] xMin}]]
set tiles_low  [tcl::mathfunc::min {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] yMin}]]
set tiles_high [tcl::mathfunc::max {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] yMax}]]
set tiles_mid  [expr {($tiles_low + $tiles_high) / 2}]
set bar_xs [lsort -integer -unique [lmap iterm $tile_clock_pins {lindex [$iterm getAvgXY] 1}]]
set spine_center [expr {([lindex $bar_xs 1] + [lindex $bar_xs 2]) / 2}]
set north_y [expr {$tiles_high + 2 * $dbu}]
set south_y [expr {$tiles_low - 3 * $dbu}]
set tiles_east [tcl::mathfunc::max {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] xMax}]]
set east_channel [expr {($tiles_east + [[$block getDieArea] xMax]) / 2}]


# ---------------------------------------------------------------------------
# Buffer chains along a path
# ---------------------------------------------------------------------------

proc path_length {points} {
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# A polyline of points from the input's end, with one buffer at every
# step or less along it and the last at its end. Returns the last buffer.
set feed_step [expr {60 * $dbu}]
proc feed_chain {name master points input {type CLOCK}} {
    global feed_step
    set length [path_length $points]
    set count [expr {max(1, int(ceil($length / double($feed_step))))}]
    set net $input
    for {set n 1} {$n <= $count} {incr n} {
        set distance [expr {$length * $n / double($count)}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$distance <= $segment || $b eq [lindex $points end]} {
                set share [expr {$segment > 0 ? min(1.0, $distance / double($segment)) : 1.0}]
                set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set distance [expr {$distance - $segment}]
        }
        set net [branch_buffer ${name}_$n $master $x $y $net $type]
    }
    return [[$net getFirstOutput] getInst]
}

# ---------------------------------------------------------------------------
# Scan heads round the array
# ---------------------------------------------------------------------------

# The chains are cut into bands by height, and a band beside the tiles
# holds only the west column's flops, while its scan_in pin sits on the east
# edge. The link from the pin to the first flop then crosses the array,
# where no layer runs east-west (M6 lies under the tiles' obstruction and M8
# carries power): on R05 one such net alone took 224 of the global route's
# 1,161 overflows, and it left 181 detailed-route violations. Each such head
# is rebuilt as a chain of buffers at most feed_step apart, up or down the
# east channel to the nearer band, along the band, and down the west column
# to the flop.
set scan_master [$db findMaster BUFx4f_ASAP7_75t_L]
set scan_heads 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm [format $scan_head $chain]]
    set net [$bterm getNet]
    set buffers {}
    set load ""
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {$load eq "" || [[$load getMTerm] getName] ne "SI"} {
        error "scan chain $chain: its head does not reach a scan input through buffers"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$load getAvgXY] found fx fy
    if {$py <= $tiles_low || $py >= $tiles_high || $fy <= $tiles_low || $fy >= $tiles_high || $fx >= $tiles_west} {
        continue
    }
    $load disconnect
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set band_y [expr {$py > $tiles_mid ? $north_y : $south_y}]
    set points [list [list $px $py] [list $east_channel $py] [list $east_channel $band_y] \
        [list $fx $band_y] [list $fx $fy]]
    set last [feed_chain scan_head_${chain} $scan_master $points [$bterm getNet] SIGNAL]
    $load connect [[$last findITerm Y] getNet]
    puts [format "scan head %2d: %d buffers replaced, %.1f um round the array" $chain [llength $buffers] \
        [expr {[path_length $points] / double($dbu)}]]
    incr scan_heads
}
puts "scan heads: $scan_heads rebuilt"

# ---------------------------------------------------------------------------
# Register tree by region
# ---------------------------------------------------------------------------

# The registers lie in three regions round the array: the west column, the
# north band and the south band. Built over all of them from the clock
# port, the tree's upper branches crossed the tiles, and on R05 the routed
# wires of two of them brought 16 leaves about 200 ps after the rest
# (835 to 858 ps at SS, with 229 ps of slew at the end of one wire). Here
# each region gets a root buffer of its own at its sinks' centre, fed from
# the clock pin by a chain of buffers at most feed_step apart that runs
# through the bands, the west column and the spine, never across a tile.
# The tree builder then builds each region's tree inside the region.
proc sink_region {x y} {
    global tiles_west tiles_low tiles_high
    if {$x < $tiles_west} {
        return west
    } elseif {$y > $tiles_high} {
        return north
    } elseif {$y < $tiles_low} {
        return south
    }
    return spine
}

set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend region_sinks [sink_region $x $y] [list $iterm $x $y]
    }
}


# Every feed has the length of the longest, so that the regions' roots lie
# the same number of like stages from the clock pin at every corner. On E12
# the south region, 40 um from the pin, was delayed by ten buffers to the
# others' arrival at SS, and at FF it then came 22 to 27 ps ahead of them.
# A shorter feed first runs out east along the south edge and back.
set feed_paths [dict create]
dict for {region sinks} $region_sinks {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    switch $region {
        west    {set points [list [list $root_x $root_y] [list $cx $root_y] [list $cx $cy]]}
        north   {set points [list [list $root_x $root_y] [list $spine_center $root_y] \
                     [list $spine_center $north_y] [list $cx $north_y] [list $cx $cy]]}
        default {set points [list [list $root_x $root_y] [list $cx $root_y] [list $cx $cy]]}
    }
    dict set feed_paths $region [list $cx $cy $points]
}
set feed_length [tcl::mathfunc::max {*}[lmap {region path} $feed_paths {path_length [lindex $path 2]}]]

set region_roots [dict create]
set region_nets {}
dict for {region sinks} $region_sinks {
    lassign [dict get $feed_paths $region] cx cy points
    set detour [expr {($feed_length - [path_length $points]) / 2}]
    if {$detour > $feed_step / 4} {
        set points [linsert $points 1 [list [expr {$root_x + $detour}] $root_y] [list $root_x $root_y]]
    }
    set root [feed_chain region_${region}_feed $trunk_master $points $clock_net]
    set net [[$root findITerm Y] getNet]
    move_loads [lmap sink $sinks {lindex $sink 0}] $net
    dict set region_roots $region $root
    lappend region_nets [$net getName]
    puts [format "region %-6s %5d sinks, root at %.1f %.1f um, feed %.1f um" $region [llength $sinks] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {[path_length $points] / double($dbu)}]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# Given nets, the tree builder builds only those: the regions, the gated
# nets behind the clock gates, and the APB clock.
set tree_nets $region_nets
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

# The global router drops non-default rules one net at a time under
# overflow, which stalls it, so the tree routes with the default rule.
# The names go as one string, since the builder splits it at spaces and
# a Tcl list would brace the names that hold escaped brackets. On R07e the
# latest leaves hung from stages that drove 50 to 80 ps of wire at FF (the
# west root's branch to the loader's gates, 120 um), and wire-heavy stages
# scale less from SS to FF than the trims that balance them. The builder
# is therefore asked for a buffer every 60 um of its branches, as on the
# feeds, and for even levels across the clock gates. On E13 this
# took the balanced leaves from 652.6 to 639.0 ps at SS (C14, C14b) with
# 155 fewer buffers.
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -distance_between_buffers 60 \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# Tile drops
# ---------------------------------------------------------------------------

# The trunk runs up the spine to its midpoint and from there the same
# length north and south, to a hub in each band. Each hub feeds the two
# halves of its band, and each half feeds one drop buffer for each of its
# tiles. A drop runs down M7 to the tile's clock bar. The drops to the
# rows beside the bands are one tile row shorter, so their buffers sit one
# tile height along the band from the bar, and every drop has the same
# length of wire.
set tile_root [branch_buffer tile_clock_root $spine_master $root_x $root_y $clock_net]
set trunk [branch_buffer tile_clock_up $spine_master $spine_center [expr {($root_y + $tiles_mid) / 2}] $tile_root]
set middle [branch_buffer tile_clock_middle $spine_master $spine_center $tiles_mid $trunk]
set hubs [dict create]
foreach band {north south} band_y [list $north_y $south_y] {
    set hub [branch_buffer tile_clock_${band}_hub $spine_master $spine_center $band_y $middle]
    foreach half {west east} columns [list [lrange $bar_xs 0 1] [lrange $bar_xs 2 3]] {
        set half_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
        dict set hubs $band $half [branch_buffer tile_clock_${band}_$half $trunk_master $half_x $band_y $hub]
    }
}

set tile_height [[[[lindex $tile_clock_pins 0] getInst] getMaster] getHeight]
foreach iterm $tile_clock_pins {
    set tile [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set band [expr {$y > $tiles_mid ? "north" : "south"}]
    set half [expr {$x < $spine_center ? "west" : "east"}]
    set band_y [expr {$band eq "north" ? $north_y : $south_y}]
    if {abs($band_y - $y) < $tile_height} {
        set half_x [[[[dict get $hubs $band $half] getFirstOutput] getInst] getLocation]
        set x [expr {$x < [lindex $half_x 0] ? $x + $tile_height : $x - $tile_height}]
    }
    set drop [branch_buffer [$tile getName]_clock_drop $drop_master $x $band_y [dict get $hubs $band $half]]
    $iterm connect $drop
}

# ---------------------------------------------------------------------------
# SRAM branch
# ---------------------------------------------------------------------------

# The SRAMs form three groups: the west column, and the south band's two
# halves. Each group has a hub buffer, and each SRAM a buffer of its own
# beside its clock pins, which is delayed below to the SRAM's lead.
set sram_root_net [branch_buffer sram_clock_root $trunk_master $root_x $root_y $clock_net]
set sram_root [[$sram_root_net getFirstOutput] getInst]
set groups [dict create]
dict for {sram pins} $sram_clock_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    if {$y > $tiles_low} {
        set group west
    } elseif {$x < $spine_center} {
        set group south_west
    } else {
        set group south_east
    }
    dict lappend groups $group [list $sram $pins $x $y]
}
set sram_count 0
dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
    set hub [branch_buffer sram_clock_$group $trunk_master $x $y $sram_root_net]
    foreach member $members {
        lassign $member sram pins x y
        set net [branch_buffer sram_clock_buffer_$sram_count $leaf_master $x $y $hub]
        foreach iterm $pins {
            $iterm connect $net
        }
        incr sram_count
    }
}
puts "branch buffers: $branch_buffers"

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------------------
# Leaf slew
# ---------------------------------------------------------------------------

# Some gated nets reach their registers with no leaf buffer over 170 um,
# at 126 ps of slew at SS against sign-off's 60 ps at TT. Any net whose
# register clock pins see more than 70 ps at SS is split into groups of
# neighbours, each behind a buffer of its own. The tiles' and SRAMs' pins
# stay on their branches: a split buffer for a tile's pin, placed at the
# pin, was legalized into the west column or the spine, and its wire then
# crossed the tile sideways (eight such nets took 445 of C13's 475
# global-route overflows, and 448 of R05's 1,161).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slow_nets [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max_rise] > 70.0} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slow_nets [$net getName] $net
    }
}
# A group of neighbours in a thin strip can take in a sink far along it
# (on E12, one register 133 um from the rest of its group, at 145 ps of
# slew). Groups are cut where two sinks, in the order along the strip, lie
# more than gap apart.
proc split_at_gaps {group gap} {
    set pieces {}
    set piece {}
    set last {}
    foreach member [lsort -integer -index 2 $group] {
        if {[llength $last] && (abs([lindex $member 2] - [lindex $last 2]) > $gap
                                || abs([lindex $member 1] - [lindex $last 1]) > $gap)} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece $member
        set last $member
    }
    lappend pieces $piece
    return $pieces
}

set split_buffers 0
dict for {name net} $slow_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups {}
    foreach group [group_by_place $sinks 12] {
        lappend groups {*}[split_at_gaps $group [expr {20 * $dbu}]]
    }
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        set leaf [branch_buffer clock_split_$split_buffers $leaf_master $x $y $net]
        move_loads [lmap member $group {lindex $member 0}] $leaf
        incr split_buffers
    }
}
puts "leaf slew: [dict size $slow_nets] nets split behind $split_buffers buffers"
detailed_placement

# ---------------------------------------------------------------------------
# Long clock wires
# ---------------------------------------------------------------------------

# The timing stage buffers the long clock wires, which took about 70 ps
# off the SRAM branch after it had been balanced (C10). They are buffered
# here, ahead of the balance. The estimate is made again first, since the
# buffers added by odb above stop the repair with EST-0104 otherwise.
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ---------------------------------------------------------------------------
# Root buffer
# ---------------------------------------------------------------------------

# The SDC and sign-off drive the clock port from a BUFx2. Loaded with the
# branches' first buffers and their wires (37.2 fF on C14b), that driver
# took 96.3 ps and gave 232.5 ps of slew at SS. One buffer at the pin takes
# the branches instead, and the balance below works on its output.
set port_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set clock_net [branch_buffer clock_port_buffer $trunk_master $root_x $root_y $clock_net]
move_loads $port_loads $clock_net
detailed_placement
puts "root buffer: [llength $port_loads] loads moved behind clock_port_buffer"

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
sta::set_gated_clk_checks_enabled 1

# The tile's own tree at SS as its timing view gives it, which sign-off
# reads, in ps
set tile_clock_insertion  176

# Lead of each SRAM's clock on the registers' target, first match wins.
# An accumulator's read leaves a 32-bit add in its cycle, which takes
# about 650 ps at SS, so its SRAM runs 200 ps ahead. The others feed a
# register straight from the read and are 50 ps ahead, which covers most
# of the 55 ps hold at their inputs.
set sram_leads {
    u_back.u_accum.*  200
    *                 50
}

# Every net that clocks registers or an SRAM is a leaf, and its driver is
# delayed, by buffers in front of its input, to the leaves' common target.
# The tree builder leaves its register leaves about 100 ps apart, gated
# branches against free ones. The target is the latest register leaf, or
# the tile flops if they are later, and the tile or register branch takes
# a chain at the root for the rest. SRAM leaves are
# set their lead ahead. Arrivals are read at SS with placement parasitics.
proc leaf_arrivals {} {
    global tile_master sram_masters tile_clock_insertion sram_leads
    set leaves [dict create]
    set tiles {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {$master eq $tile_master} {
            lappend tiles [expr {$arrival + $tile_clock_insertion}]
            continue
        }
        if {[string match ICG* $master]} {
            continue
        }
        set lead 0
        set kind register
        if {$master in $sram_masters} {
            set kind sram
            foreach {pattern value} $sram_leads {
                if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                    set lead $value
                    break
                }
            }
        }
        set driver [sta::sta_to_db_inst [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
        dict lappend leaves [list $kind $driver $lead] $arrival
    }
    set means [dict create]
    dict for {key arrivals} $leaves {
        dict set means $key [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return [list $means [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# Delays one driver by count buffers in front of its clock input
set trim_master [$db findMaster BUFx4f_ASAP7_75t_L]
proc delay_driver {inst count} {
    global trim_master branch_buffers
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    set net [$input getNet]
    for {set n 0} {$n < $count} {incr n} {
        set net [branch_buffer clock_trim_$branch_buffers $trim_master $x $y $net]
    }
    $input disconnect
    $input connect $net
}

# Arrivals of the register leaves, the tile flops and the SRAM leaves
proc leaf_summary {} {
    estimate_parasitics -placement
    lassign [leaf_arrivals] means tiles
    set registers {}
    set srams {}
    dict for {key arrival} $means {
        if {[lindex $key 0] eq "register"} {
            lappend registers $arrival
        } else {
            lappend srams $arrival
        }
    }
    return [list $means $registers $tiles $srams]
}

proc report_leaves {label registers tiles srams} {
    puts [format "%s: register leaves %.1f to %.1f ps, mean %.1f ps, tile flops %.1f ps, SRAMs %.1f to %.1f ps" \
        $label [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $tiles \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}

# The region whose root a leaf's driver hangs from, found up the tree
proc leaf_region {inst} {
    global region_roots
    set roots [dict create]
    dict for {region root} $region_roots {
        dict set roots [$root getName] $region
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return none
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return none
}

# Delays each region's root, by a chain beside it, to the latest region's
# mean register leaf, so that the trims below are left with the spread
# inside each region
proc region_lift {means} {
    global region_roots root_step leaf_master dbu
    set arrivals [dict create]
    dict for {key arrival} $means {
        lassign $key kind driver lead
        if {$kind eq "register"} {
            dict lappend arrivals [leaf_region $driver] $arrival
        }
    }
    set region_means [dict create]
    dict for {region values} $arrivals {
        dict set region_means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $region_means]]
    set lifts {}
    dict for {region mean} $region_means {
        set count [expr {int(round(($latest - $mean) / $root_step))}]
        lappend lifts [format "%s %.1f ps +%d" $region $mean $count]
        if {$count <= 0 || ![dict exists $region_roots $region]} {
            continue
        }
        set root [dict get $region_roots $region]
        set input [$root findITerm A]
        lassign [$root getLocation] x y
        set net [$input getNet]
        for {set n 0} {$n < $count} {incr n} {
            set net [branch_buffer [$root getName]_lift_$::branch_buffers $leaf_master [expr {$x + ($n % 4) * 2 * $dbu}] \
                [expr {$y + ($n / 4) * $dbu}] $net]
        }
        $input disconnect
        $input connect $net
    }
    puts "region lift: [join $lifts {, }]"
}

# Two rounds, since each chain and trim moves its neighbours' loads
set root_step 16.0
set trim_step 18.0
for {set round 0} {$round < 2} {incr round} {
    lassign [leaf_summary] means registers tiles srams
    report_leaves "round $round" $registers $tiles $srams
    region_lift $means
    detailed_placement
    lassign [leaf_summary] means registers tiles srams
    report_leaves "round $round, regions lifted" $registers $tiles $srams
    set reference [tcl::mathfunc::max {*}$registers]
    set target [expr {max($tiles, $reference)}]
    set register_lift [expr {int(round(($target - $reference) / $root_step))}]

    set counts [dict create]
    dict for {key arrival} $means {
        lassign $key kind driver lead
        set top [expr {$kind eq "register" ? $reference : $target - $lead}]
        dict set counts $driver [expr {int(round(($top - $arrival) / $trim_step))}]
    }

    # The leaves behind one clock gate share the trims that all of them
    # need, in front of the gate
    set trims 0
    set gated [dict create]
    dict for {driver count} $counts {
        set gate [leaf_gate $driver]
        if {$gate ne ""} {
            dict lappend gated $gate $driver
        }
    }
    dict for {gate drivers} $gated {
        set shared [tcl::mathfunc::min {*}[lmap driver $drivers {dict get $counts $driver}]]
        if {$shared > 0} {
            delay_driver $gate $shared
            incr trims $shared
            foreach driver $drivers {
                dict incr counts $driver [expr {-$shared}]
            }
        }
    }
    dict for {driver count} $counts {
        if {$count > 0} {
            delay_driver $driver $count
            incr trims $count
        }
    }

    set tile_lift [expr {int(round(($target - $tiles) / $root_step))}]
    if {$register_lift > 0} {
        # Everything on the clock pin's net but the tile and SRAM branches
        set register_root {}
        foreach iterm [$clock_net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && $name ni {tile_clock_root sram_clock_root}
                    && ![string match tile_delay_* $name]} {
                lappend register_root $iterm
            }
        }
        move_loads $register_root [delay_chain register_delay_$round $register_lift $clock_net]
    }
    if {$tile_lift > 0} {
        set tile_input [[[$tile_root getFirstOutput] getInst] findITerm A]
        move_loads [list $tile_input] [delay_chain tile_delay_$round $tile_lift [$tile_input getNet]]
    }
    puts "round $round: $trims leaf buffers, root chains of $register_lift (registers) and $tile_lift (tiles)"
    detailed_placement
}
# The port budgets' reference pins are chosen again on the balanced tree.
read_sdc constraints/$design.$mode.sdc
lassign [leaf_summary] means registers tiles srams
report_leaves balanced $registers $tiles $srams

global_connect
write_db $build/cts_tree.odb
