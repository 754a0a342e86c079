# ---------------------------------------------------------------------------
# engine_cts.tcl : engine clock tree with SRAMs on the register tree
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
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, clocked
# long before the registers that face them. Their clock pins leave the
# net for the build and join the register tree afterwards.
set sram_masters {fakeregfile_64x64 fakeram_256x128}
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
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
puts "SRAMs held out of the tree: [dict size $sram_clock_pins]"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tiles are macro sinks whose Liberty gives their internal insertion,
# so the register tree is balanced to the tiles' flops.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAMs onto the register tree
# ---------------------------------------------------------------------------

# A net is free-running when its drivers lead back to the clk port
# through buffers and inverters alone, with no clock gate on the way.
proc free_running {net} {
    while {[$net getBTermCount] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        if {[$net getBTermCount] > 0} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Leaves are free-running clock buffers that drive registers and no tile
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![free_running $net]} {
        continue
    }
    set registers 0
    set tiles 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master getName] eq $tile_master} {
            incr tiles
        } elseif {[$master isSequential]} {
            incr registers
        }
    }
    if {$registers > 0 && $tiles == 0} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y]
    }
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf. Its pins then sit one buffer
# below that net, as the registers do, and load no leaf.
set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set sram_count 0
puts "register leaves: [llength $leaves]"
dict for {sram pins} $sram_clock_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y

    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_count]
    set net [odb::dbNet_create $block sram_clock_net_$sram_count]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts [format "%-44s %d pins from %-30s %6.1f um away" [$sram getName] [llength $pins] \
        [$feed getName] [expr {$best_distance / double($dbu)}]]
    incr sram_count
}
global_connect
write_db $build/cts_tree.odb

# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
sta::set_gated_clk_checks_enabled 1

repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage setup
write_db $build/cts_setup.odb

# HB delay cells serve hold alone, each in place of two or three buffers.
# Hold keeps 10 ps beyond sign-off's for the placement estimate. The
# buffers are capped at 6% of the instances, since more do not fit
# the bands, and the repair stops there with an error that is caught.
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 6}
set_dont_use [get_lib_cells HB*]
report_stage hold

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage legalized

repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5}
set_dont_use [get_lib_cells HB*]

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb

set stage cts
set stage_figures {}
source flow/stage_report.tcl
