# ---------------------------------------------------------------------------
# engine_route.tcl : engine routing without timing repair
# ---------------------------------------------------------------------------

# The engine's misses come from its clock tree, which timing repair at
# routing cannot mend, and a first run of this stage with its repairs spent
# 25 minutes on one thread without reaching detailed routing. Its timing
# repairs are therefore skipped, and the design repair of slew and load
# stays.
rename repair_timing repair_timing_skipped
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
# capacity, it keeps M7 over the tiles open (3,600 overflows, most at the
# abutted tile pins). The detailed router stops at M7.
rename global_route global_route_strict
proc global_route {args} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M8 1.0
    global_route_strict -allow_congestion {*}$args
}

rename detailed_route detailed_route_all
proc detailed_route {args} {
    global top_routing_layer
    detailed_route_all -bottom_routing_layer M2 -top_routing_layer $top_routing_layer {*}$args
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
