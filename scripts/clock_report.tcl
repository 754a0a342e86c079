# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew of engine and tile
# ---------------------------------------------------------------------------

# Sourced by flat_timing.tcl on the flat engine. It then links the tile
# alone, so it comes after every other step on the engine.

# Limits in ps
set clock_limits {
    engine  {insertion 595  skew 100}
    tile    {insertion 350  skew  80}
}

# Latest and earliest arrival of clk's rising edge at each sink, by group.
# Clock gates are no sinks of the tree.
proc clock_sinks {macro_masters} {
    set groups {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        if {$master in $macro_masters} {
            set group macros
        } elseif {[string match u_tile_r*c*/* [get_full_name $pin]]} {
            set group tile_registers
        } else {
            set group top_registers
        }
        dict lappend groups $group [list [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $groups
}

# Sinks, earliest, latest, skew of the latest arrivals and their pins
proc clock_figures {sinks} {
    set late [lsort -real -index 1 $sinks]
    set first [lindex $late 0]
    set last  [lindex $late end]
    set early [lindex [lsort -real -index 2 $sinks] 0]
    return [list [llength $sinks] [lindex $early 2] [lindex $last 1] \
        [expr {[lindex $last 1] - [lindex $first 1]}] [lindex $first 0] [lindex $last 0]]
}

set clock_failures {}
set clock_file [open $out/clock.txt w]
puts $clock_file [format "%-7s %-15s %7s %9s %9s %8s %7s %7s  %s" \
    level group sinks early_ps late_ps skew_ps max_ps max_skew verdict]

proc clock_row {level group figures {limits {}}} {
    global clock_file clock_failures corner
    lassign $figures count early late skew fastest slowest
    set verdict ""
    set insertion_limit -
    set skew_limit -
    if {[llength $limits]} {
        set insertion_limit [dict get $limits insertion]
        set skew_limit      [dict get $limits skew]
        set verdict PASS
        if {$late > $insertion_limit} {
            lappend clock_failures "$level insertion [format %.1f $late] ps over $insertion_limit ps at $corner, at $slowest"
            set verdict FAIL
        }
        if {$skew > $skew_limit} {
            lappend clock_failures "$level skew [format %.1f $skew] ps over $skew_limit ps at $corner, $fastest to $slowest"
            set verdict FAIL
        }
    }
    puts $clock_file [format "%-7s %-15s %7d %9.1f %9.1f %8.1f %7s %7s  %s" \
        $level $group $count $early $late $skew $insertion_limit $skew_limit $verdict]
}

# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

set engine_groups [clock_sinks [lsearch -all -inline -not $macro_names gemm_tile]]
foreach group {top_registers tile_registers} {
    if {[dict exists $engine_groups $group]} {
        clock_row engine $group [clock_figures [dict get $engine_groups $group]]
    }
}
set registers [concat [dict get $engine_groups top_registers] [dict get $engine_groups tile_registers]]
clock_row engine all_registers [clock_figures $registers] [dict get $clock_limits engine]
if {[dict exists $engine_groups macros]} {
    clock_row engine sram_macros [clock_figures [dict get $engine_groups macros]]
}

# The -clocks option of report_clock_skew fails in this OpenSTA build, so
# the reports cover pclk as well.
report_clock_skew -setup -digits 1 > $out/clock_skew_engine.txt
report_clock_skew -hold  -digits 1 >> $out/clock_skew_engine.txt

# ---------------------------------------------------------------------------
# Tile alone
# ---------------------------------------------------------------------------

# Timed as at the tile's sign-off, with the port driver on its clk pin
read_verilog $tile_netlist
link_design gemm_tile
unset -nocomplain ::timing_model
set ::clock_tree_built 1

# The port budget helper keeps the engine's referenced input ports by pin
# handle, which the newly linked tile reuses, so its record is cleared.
if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
}
read_sdc constraints/gemm_tile.func.sdc
read_spef $tile_spef

set tile_groups [clock_sinks {}]
clock_row tile registers [clock_figures [dict get $tile_groups top_registers]] [dict get $clock_limits tile]

report_clock_skew -setup -digits 1 > $out/clock_skew_tile.txt
report_clock_skew -hold  -digits 1 >> $out/clock_skew_tile.txt

puts $clock_file ""
puts $clock_file [format "%-22s %s" top_clock [expr {$check eq "dev" ? "ideal, no tree before CTS" : "propagated"}]]
puts $clock_file [format "%-22s %s" parasitics $parasitics]
puts $clock_file [format "%-22s %s" verdict [expr {[llength $clock_failures] ? "FAIL" : "PASS"}]]
foreach failure $clock_failures {
    puts $clock_file [format "%-22s %s" failure $failure]
}
close $clock_file
puts [exec cat $out/clock.txt]
