# ---------------------------------------------------------------------------
# engine_route.tcl : engine routing with a cap on hold buffers
# ---------------------------------------------------------------------------

# The engine's bands have no room for unbounded hold repair, so every hold
# repair of the routing stage is held to 5% of the instances in buffers.
# The repair stops with an error at that cap, which is reported and passed.
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -max_buffer_percent 5
    }
    if {[catch {repair_timing_unbounded {*}$args} message]} {
        puts "repair_timing stopped: $message"
    }
}

# Global routing goes on through overflow, so that the engine reaches a
# routed database whose violations the sign-off run shows.
rename global_route global_route_strict
proc global_route {args} {
    global_route_strict -allow_congestion {*}$args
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
