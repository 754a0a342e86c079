# ---------------------------------------------------------------------------
# engine_route.tcl : engine routing with a cap on hold buffers
# ---------------------------------------------------------------------------

# The engine's bands have no room for unbounded hold repair, so every hold
# repair of the routing stage is held to 5% of the instances in buffers.
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -max_buffer_percent 5
    }
    repair_timing_unbounded {*}$args
}

source flow/route.tcl
