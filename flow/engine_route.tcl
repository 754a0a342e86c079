# ---------------------------------------------------------------------------
# engine_route.tcl : engine routing with hold repair alone
# ---------------------------------------------------------------------------

# The engine's setup misses after the clock tree are the accumulators'
# read-and-add paths, which repair at routing does not shorten, and a first
# run of this stage with every repair spent 25 minutes on one thread
# without reaching detailed routing. Setup repair is therefore skipped, and
# hold and design repair stay. Hold buffers are capped at 3% of the
# instances, where the repair stops with an error that is caught.
rename repair_timing repair_timing_all
proc repair_timing {args} {
    if {"-hold" in $args} {
        catch {repair_timing_all -max_buffer_percent 3 {*}$args}
    } else {
        puts "repair_timing $args: skipped at the engine"
    }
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
# capacity, it keeps M7 over the tiles open (3,600 overflows, most at the
# abutted tile pins, which its further iterations cannot remove, so three
# are made). The detailed router stops at M7.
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
        lappend args -congestion_iterations 3
    }
    global_route_strict -allow_congestion {*}$args
}

# The first detailed route of E08 left 74,064 violations after its first
# pass and 47,943 after the second, at about ten minutes a pass, against
# 4,273 and 565 in the tile, and would not end within a working day. The
# engine's detailed route stops after three passes, and the database before
# it is kept for a later route.
rename detailed_route detailed_route_all
proc detailed_route {args} {
    global top_routing_layer build
    write_db $build/route_global.odb
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    detailed_route_all -droute_end_iter 2 {*}$args
}

# The clock tree's branches were balanced on placement's estimate of the
# clock wires, which counts every clock wire at M5's resistance. Once
# global routing has put them on their layers, the tile branch or the
# register branch, with the SRAMs behind it, takes more buffers at the
# root where its flops come early, before the design repair.
set tile_clock_insertion 176
rename repair_design repair_design_all
proc repair_design {args} {
    global tile_clock_insertion
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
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
    set registers [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set tiles [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    set count [expr {int(round(abs($registers - $tiles) / 16.0))}]
    puts [format "clock balance at global route: registers %.1f ps, tile flops %.1f ps, %d buffers" $registers $tiles $count]
    if {$count > 0} {
        set branches [dict create tile {} other {}]
        foreach load [$clock_net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            while {[string match *delay* [$inst getName]]} {
                foreach next [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$next isInputSignal]} {
                        set inst [$next getInst]
                        break
                    }
                }
            }
            dict lappend branches [expr {[$inst getName] eq "tile_clock_root" ? "tile" : "other"}] $load
        }
        set loads [dict get $branches [expr {$tiles < $registers ? "tile" : "other"}]]
        set early [[lindex $loads 0] getInst]
        lassign [$early getLocation] x y
        set net $clock_net
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        for {set n 0} {$n < $count} {incr n} {
            set buffer [odb::dbInst_create $block $master route_clock_delay_$n]
            set output [odb::dbNet_create $block route_clock_delay_${n}_net]
            $output setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set net $output
        }
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
    }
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
