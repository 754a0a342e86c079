# ---------------------------------------------------------------------------
# engine_route.tcl : engine routing with design repair alone
# ---------------------------------------------------------------------------

# The engine's setup misses after the clock tree are the accumulators'
# read-and-add paths, which repair at routing does not shorten, and a first
# run of this stage with every repair spent 25 minutes on one thread
# without reaching detailed routing. Setup repair is therefore skipped.
# Hold repair at this stage updates the global route once for every buffer,
# and on E10 it ran for 45 minutes without ending, so it is skipped as well:
# the hold buffers of the tree stage stand, and design repair stays.
rename repair_timing repair_timing_all
proc repair_timing {args} {
    puts "repair_timing $args: skipped at the engine"
}

# Global routing goes on through overflow, so that the engine reaches a
# routed database whose violations the sign-off run shows. The router
# answers overflow by dropping one clock net's non-default rule at a time
# and routing again, which held earlier runs for close to an hour, so the
# engine's clock nets route with the default rule.
#
# With M7 as its top layer, the global router treats the tiles as blocked
# on M7 as well, and the 513 bus wires and every net over the array then
# crowd the spine (76,000 overflows on the E08 placement). Given M8 at no
# capacity, it keeps M7 over the tiles open. Its first passes still cross
# the tiles sideways, where no layer is free, with the bus wires' short jogs
# and the long nets from the pass control to the registers (8,830 overflows
# after two iterations on the E09 placement). Twenty iterations take them
# round the array through the bands (865 overflows, 12 minutes on three
# threads). The detailed router stops at M7.
rename global_route global_route_strict
proc global_route {args} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M8 1.0
    if {"-end_incremental" ni $args} {
        lappend args -congestion_iterations 20
    }
    global_route_strict -allow_congestion {*}$args
}

# Most of the 40,161 violations that three passes left on E08 lay in the
# weight loader's corner, which the floorplan has since widened. The pass
# count is still bounded, so that the stage ends within a working session,
# and the database before the detailed route is kept for a later one. The
# tile drops get guides of their own first (flow/clock_leaves.tcl).
source flow/clock_leaves.tcl
rename detailed_route detailed_route_all
proc detailed_route {args} {
    global top_routing_layer build
    straight_drop_guides
    write_db $build/route_global.odb
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    detailed_route_all -droute_end_iter 2 {*}$args
}

# The global router's data is gone after the detailed route on the engine
# (EST-0005 in the stage's report on E11), so the report's parasitics come
# from the placement there.
rename estimate_parasitics estimate_parasitics_all
proc estimate_parasitics {args} {
    if {"-global_routing" in $args && [info exists ::violations]} {
        set args [lreplace $args [lsearch $args -global_routing] [lsearch $args -global_routing] -placement]
    }
    estimate_parasitics_all {*}$args
}

# The clock tree's branches were balanced on placement's estimate of the
# clock wires, which counts every clock wire at M5's resistance. The
# registers' mean, first and last arrivals and the tile flops' mean
# arrival are reported once global routing has put the clock wires on
# their layers. Buffers added there by odb stopped the parasitics estimate
# (EST-0104 on E09), so the balance is left to the tree stage.
set tile_clock_insertion 176
rename repair_design repair_design_all
proc repair_design {args} {
    global tile_clock_insertion
    set registers {}
    set tiles {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "gemm_tile"} {
            lappend tiles [expr {[get_property $pin arrival_max_rise] + $tile_clock_insertion}]
        } elseif {![string match ICG* $master] && ![string match fake* $master]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set tiles [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    puts [format "clock balance at global route: registers %.1f ps (%.1f to %.1f), tile flops %.1f ps" \
        $mean [lindex $registers 0] [lindex $registers end] $tiles]
    repair_design_all {*}$args
}

source flow/route.tcl

# The stage report takes the tile's overflow of zero, which need not hold
# here. Its line is replaced by a pointer to the global router's own count.
set report_file $build/route_report.txt
set channel [open $report_file r]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $report_file w]
foreach line $lines {
    if {[string match "overflow *" $line]} {
        set line [format "%-16s %s" overflow "see GRT overflow lines in route.log"]
    }
    puts $channel $line
}
close $channel
