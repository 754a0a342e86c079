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
