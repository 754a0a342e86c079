# ---------------------------------------------------------------------------
# engine_cts.tcl : engine clock tree with SRAMs on the register tree
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
load_design place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, clocked
# long before the registers that face them. Their clock pins leave the
# net for the build and join the nearest register leaf afterwards.
set sram_masters {fakeregfile_64x64 fakeram_256x128}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach pin_name {clk rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins held out of the tree: [llength $sram_clock_pins]"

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

# Leaves are clock buffers that drive registers and no tile
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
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
        lappend leaves [list $net $x $y]
    }
}
puts "register leaves: [llength $leaves]"

foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%-48s %-24s %6.1f um" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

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

# HB delay cells serve hold alone, each in place of two or three buffers.
# Hold keeps 10 ps beyond sign-off's for the placement estimate.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*]
report_stage hold

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage legalized

repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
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

set stage cts
set stage_figures {}
source flow/stage_report.tcl

write_db $build/cts.odb
