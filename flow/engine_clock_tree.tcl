# ---------------------------------------------------------------------------
# engine_clock_tree.tcl : engine clock tree with scripted tile and SRAM branches
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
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
# Register tree
# ---------------------------------------------------------------------------

# The global router drops non-default rules one net at a time under
# overflow, which stalls it, so the tree routes with the default rule.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

set register_root {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_root $iterm
    }
}

# ---------------------------------------------------------------------------
# Branch buffers
# ---------------------------------------------------------------------------

set spine_master [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set drop_master  [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_buffers 0

proc branch_buffer {name master x y input} {
    global block branch_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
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
# Tile drops
# ---------------------------------------------------------------------------

# The trunk runs up the spine to its midpoint and from there the same
# length north and south, to a hub in each band. Each hub feeds the two
# halves of its band, and each half feeds one drop buffer for each of its
# tiles. A drop runs down M7 to the tile's clock bar. The drops to the
# rows beside the bands are one tile row shorter, so their buffers sit one
# tile height along the band from the bar, and every drop has the same
# length of wire.
set tiles_low  [tcl::mathfunc::min {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] yMin}]]
set tiles_high [tcl::mathfunc::max {*}[lmap iterm $tile_clock_pins {[[$iterm getInst] getBBox] yMax}]]
set tiles_mid  [expr {($tiles_low + $tiles_high) / 2}]
set bar_xs [lsort -integer -unique [lmap iterm $tile_clock_pins {lindex [$iterm getAvgXY] 1}]]
set spine_center [expr {([lindex $bar_xs 1] + [lindex $bar_xs 2]) / 2}]
set north_y [expr {$tiles_high + 2 * $dbu}]
set south_y [expr {$tiles_low - 3 * $dbu}]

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
# neighbours, each behind a buffer of its own.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slow_nets [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin slew_max_rise] > 70.0} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slow_nets [$net getName] $net
    }
}
set split_buffers 0
dict for {name net} $slow_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    foreach group [group_by_place $sinks 12] {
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

# Two rounds, since each chain and trim moves its neighbours' loads
set root_step 16.0
set trim_step 18.0
for {set round 0} {$round < 2} {incr round} {
    lassign [leaf_summary] means registers tiles srams
    report_leaves "round $round" $registers $tiles $srams
    set reference [tcl::mathfunc::max {*}$registers]
    set target [expr {max($tiles, $reference)}]
    set register_lift [expr {int(round(($target - $reference) / $root_step))}]

    set trims 0
    dict for {key arrival} $means {
        lassign $key kind driver lead
        set top [expr {$kind eq "register" ? $reference : $target - $lead}]
        set count [expr {int(round(($top - $arrival) / $trim_step))}]
        if {$count > 0} {
            delay_driver $driver $count
            incr trims $count
        }
    }

    set tile_lift [expr {int(round(($target - $tiles) / $root_step))}]
    if {$register_lift > 0} {
        set chain [delay_chain register_delay_$round $register_lift [[lindex $register_root 0] getNet]]
        move_loads $register_root $chain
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
