# ---------------------------------------------------------------------------
# flat_timing.tcl : tile Liberty against flat timing of the array
# ---------------------------------------------------------------------------

# The flow's setup is written for OpenROAD, where two of its commands have
# other names than in sta.
if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} { suppress_msg $id }
}

set corner   $::env(CORNER)
set run      $::env(FLAT_RUN)
set check    $::env(FLAT_CHECK)
set reports  $::env(FLAT_REPORTS)
set out      $run/$corner

set engine_netlist $run/gemm_engine/gemm_engine.v
set engine_spef    $run/gemm_engine/gemm_engine.spef
set tile_netlist   $run/gemm_tile/views/gemm_tile.v
set tile_spef      $run/gemm_tile/views/gemm_tile.spef

set tile_clock       clk
set difference_limit 10.0

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# sta binds an instance to the first library holding its master. The engine
# netlist is read before the tile's Liberty, so that the Verilog library
# comes first and the flat link can later bind gemm_tile to its netlist.
read_verilog $engine_netlist
set ::env(DESIGN)    gemm_engine
set ::env(BUILD_DIR) $run/gemm_engine
source flow/setup.tcl

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Sign-off constraints of the functional mode. The placed engine has no
# clock tree, so in development the SDC is read as for the timing views,
# without port drivers, and the top's clock gates pass the clock at no
# delay. The tiles' own trees stay propagated.
proc read_constraints {} {
    global check
    set ::SIGNOFF_MODE 1
    if {$check eq "dev"} {
        set ::timing_model     1
        set ::clock_tree_built 0
    } else {
        set ::clock_tree_built 1
    }
    read_sdc constraints/gemm_engine.func.sdc
    set_propagated_clock [all_clocks]
    if {$check eq "dev"} {
        foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
            set name [get_full_name $gate]
            set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
            set_assigned_transition 0 [get_pins $name/GCLK]
        }
    }
}

proc slack_value {value} {
    if {$value eq "" || [string match -nocase "*inf*" $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc worse {first second} {
    if {$first eq ""} { return $second }
    if {$second eq ""} { return $first }
    return [expr {min($first, $second)}]
}

# Worst path of a selection, as {slack startpoint endpoint}
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {"" - -}
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [list [get_property $path slack] $start $end]
}

# Worst setup and hold from top registers into tiles, between tiles and
# from tiles into top registers and macros. Two -through lists on one flat
# net match no path, so the flat analysis names the tile outputs by their
# leaf drivers.
proc interface_slacks {top_cells tile_inputs tile_outputs into} {
    set result {}
    foreach delay {max min} {
        dict set result top_to_tile  $delay [worst_path $delay -from $top_cells $into $tile_inputs]
        dict set result tile_to_tile $delay [worst_path $delay -through $tile_outputs $into $tile_inputs]
        dict set result tile_to_top  $delay [worst_path $delay -through $tile_outputs -to $top_cells]
    }
    return $result
}

# Worst setup and hold paths through the pins named in FLAT_TRACE
proc trace_pins {label flat} {
    global out
    if {![info exists ::env(FLAT_TRACE)]} {
        return
    }
    foreach name $::env(FLAT_TRACE) {
        set pin [get_pins $name]
        set into [expr {!$flat && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
        foreach delay {max min} {
            set trace [open $out/trace.txt a]
            puts $trace "\n$label analysis, [expr {$delay eq "max" ? "setup" : "hold"}] through $name"
            close $trace
            report_checks $into $pin -path_delay $delay -format full_clock_expanded \
                -fields {cap slew} -digits 1 >> $out/trace.txt
        }
    }
}

proc top_registers {} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {![string match u_tile_r*c*/* [get_full_name $cell]] && [get_property $cell ref_name] ne "gemm_tile"} {
            lappend cells $cell
        }
    }
    return $cells
}

# ---------------------------------------------------------------------------
# Hierarchical analysis
# ---------------------------------------------------------------------------

file mkdir $out
set started  [clock seconds]
set failures {}

link_design gemm_engine
set tiles [get_cells -filter "ref_name == gemm_tile" *]
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]
if {[llength $tiles] != 16 || [get_property [lindex $tiles 0] is_hierarchical]} {
    error "hierarchical link: expected 16 gemm_tile cells from Liberty, found [llength $tiles]"
}

read_constraints
if {[file exists $engine_spef]} {
    read_spef $engine_spef
    set parasitics "engine SPEF $engine_spef"
} else {
    set parasitics "NO ENGINE PARASITICS"
    puts "WARNING: $engine_spef does not exist, the engine's nets have no parasitics in either analysis"
    if {$check eq "final"} {
        lappend failures "no engine parasitics"
    }
}

# Boundary nets, for the flat analysis's parasitics
set boundary [open $out/boundary.txt w]
set seen {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        puts $boundary "net [get_full_name $net]"
        foreach other [get_pins -of_objects $net] {
            puts $boundary "pin [get_full_name $other] [get_property $other direction]"
        }
        foreach port [get_ports -quiet -of_objects $net] {
            puts $boundary "port [get_full_name $port] [get_property $port direction]"
        }
    }
}
close $boundary

# Slack at every tile pin
set hierarchical {}
set tile_inputs  {}
set tile_outputs {}
foreach tile [expr {"timing" in $reports ? $tiles : {}}] {
    foreach pin [get_pins -of_objects $tile] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $tile_clock} {
            continue
        }
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend tile_inputs $name
        } else {
            lappend tile_outputs $name
        }
        dict set hierarchical $name [list $direction \
            [slack_value [get_property $pin slack_max]] [slack_value [get_property $pin slack_min]]]
    }
}

trace_pins hierarchical 0

if {"timing" in $reports} {
    set top_cells [top_registers]
    set hierarchical_interfaces [interface_slacks $top_cells [get_pins $tile_inputs] [get_pins $tile_outputs] -to]
    set hierarchical_worst [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts [format "hierarchical analysis done in %d s" [expr {[clock seconds] - $started}]]

# ---------------------------------------------------------------------------
# Flat analysis
# ---------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $engine_netlist
link_design gemm_engine
foreach name $tile_names {
    if {![get_property [get_cells $name] is_hierarchical]} {
        error "flat link: $name is bound to the Liberty view, not to $tile_netlist"
    }
}

read_constraints
foreach name $tile_names {
    read_spef -path $name $tile_spef
}
if {[file exists $engine_spef]} {
    read_spef $engine_spef
}

# The boundary nets last, so that their joined networks replace the pieces
set joined_spef $out/boundary.spef
set stitch [list python3 scripts/flat_timing.py --boundary $out/boundary.txt --tile-spef $tile_spef \
    --tiles [join $tile_names ,] --out $joined_spef]
if {[file exists $engine_spef]} {
    lappend stitch --engine-spef $engine_spef
}
puts [exec {*}$stitch]
read_spef $joined_spef
report_parasitic_annotation

# Slack through every tile pin, taken at the leaf pins beyond it: inside
# the tile for an input, outside it for an output.
set flat {}
set tile_drivers {}
foreach name [dict keys $hierarchical] {
    set direction [lindex [dict get $hierarchical $name] 0]
    set tile [file dirname $name]
    set setup ""
    set hold  ""
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL}} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            set inside [string match $tile/* [get_full_name $pin]]
            if {$direction eq "input"} {
                set beyond [expr {$inside && [$pin is_leaf] && [get_property $pin direction] eq "input"}]
            } elseif {$inside && [$pin is_leaf] && [get_property $pin direction] eq "output"} {
                lappend tile_drivers [get_full_name $pin]
                set beyond 0
            } else {
                set beyond [expr {!$inside && (([$pin is_leaf] && [get_property $pin direction] eq "input")
                                               || ([$pin is_top_level_port] && [get_property $pin direction] eq "output"))}]
            }
            if {$beyond} {
                set setup [worse $setup [slack_value [get_property $pin slack_max]]]
                set hold  [worse $hold  [slack_value [get_property $pin slack_min]]]
            }
        }
        $pins finish
    }
    dict set flat $name [list $setup $hold]
}

trace_pins flat 1

if {"timing" in $reports} {
    set flat_interfaces [interface_slacks [top_registers] [get_pins $tile_inputs] [get_pins $tile_drivers] -through]
    set flat_worst [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/flat_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/flat_hold_paths.txt
}
puts [format "flat analysis done in %d s" [expr {[clock seconds] - $started}]]

if {"clock" in $reports} {
    source scripts/clock_report.tcl
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

if {"timing" in $reports} {
    set table [open $out/pins.txt w]
    puts $table [format "%-34s %-6s %10s %10s %8s %10s %10s %8s" pin dir setup_lib setup_flat diff hold_lib hold_flat diff]
    set compared 0
    set lib_only {}
    set flat_only {}
    set largest {setup {0.0 -} hold {0.0 -}}
    set differences {}
    dict for {name values} $hierarchical {
        lassign $values direction setup_lib hold_lib
        lassign [dict get $flat $name] setup_flat hold_flat
        set row [list $name $direction]
        foreach kind {setup hold} lib [list $setup_lib $hold_lib] flat_value [list $setup_flat $hold_flat] {
            if {$lib ne "" && $flat_value ne ""} {
                set difference [expr {$lib - $flat_value}]
                lappend differences [list [expr {abs($difference)}] $kind $name $lib $flat_value]
                if {abs($difference) > [lindex [dict get $largest $kind] 0]} {
                    dict set largest $kind [list [expr {abs($difference)}] $name]
                }
                lappend row [format %.1f $lib] [format %.1f $flat_value] [format %+.1f $difference]
            } else {
                if {$lib ne ""} { lappend lib_only "$name $kind" }
                if {$flat_value ne ""} { lappend flat_only "$name $kind" }
                lappend row [expr {$lib eq "" ? "-" : [format %.1f $lib]}] \
                    [expr {$flat_value eq "" ? "-" : [format %.1f $flat_value]}] -
            }
        }
        if {$setup_lib ne "" && $setup_flat ne "" || $hold_lib ne "" && $hold_flat ne ""} {
            incr compared
        }
        puts $table [format "%-34s %-6s %10s %10s %8s %10s %10s %8s" {*}$row]
    }
    close $table

    if {$compared == 0} {
        lappend failures "no tile pin has a constrained path in both analyses"
    }
    foreach kind {setup hold} {
        if {[lindex [dict get $largest $kind] 0] > $difference_limit} {
            lappend failures "$kind difference [format %.1f [lindex [dict get $largest $kind] 0]] ps at [lindex [dict get $largest $kind] 1]"
        }
    }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

if {"timing" in $reports} {
    set summary [open $out/summary.txt w]
    puts $summary [format "%-22s %s" corner $corner]
    puts $summary [format "%-22s %s" check $check]
    puts $summary [format "%-22s %s" parasitics $parasitics]
    puts $summary [format "%-22s %d" pins_compared $compared]
    puts $summary [format "%-22s %d" pins_lib_only [llength $lib_only]]
    puts $summary [format "%-22s %d" pins_flat_only [llength $flat_only]]
    foreach kind {setup hold} {
        lassign [dict get $largest $kind] value name
        puts $summary [format "%-22s %.1f %s" ${kind}_difference $value $name]
    }

    # The ten largest differences, one line for each tile port
    set listed {}
    foreach entry [lsort -real -decreasing -index 0 $differences] {
        lassign $entry value kind name lib flat_value
        set port [lindex [split $name /] end]
        if {[dict exists $listed $kind,$port]} {
            continue
        }
        dict set listed $kind,$port 1
        puts $summary [format "%-22s %-5s %5.1f %-34s lib %7.1f flat %7.1f" worst_pin $kind $value $name $lib $flat_value]
        if {[dict size $listed] == 10} {
            break
        }
    }
    foreach entry [lrange $lib_only 0 9] {
        puts $summary [format "%-22s %s" lib_only $entry]
    }
    foreach entry [lrange $flat_only 0 9] {
        puts $summary [format "%-22s %s" flat_only $entry]
    }
    puts $summary [format "%-22s %.1f %.1f" worst_lib {*}$hierarchical_worst]
    puts $summary [format "%-22s %.1f %.1f" worst_flat {*}$flat_worst]
    foreach interface {top_to_tile tile_to_tile tile_to_top} {
        foreach delay {max min} {
            lassign [dict get $hierarchical_interfaces $interface $delay] lib_slack
            lassign [dict get $flat_interfaces $interface $delay] flat_slack start end
            puts $summary [format "%-22s %-3s %8s %8s %s -> %s" "interface_$interface" $delay \
                [expr {$lib_slack eq "" ? "-" : [format %.1f $lib_slack]}] \
                [expr {$flat_slack eq "" ? "-" : [format %.1f $flat_slack]}] $start $end]
        }
    }
    puts $summary [format "%-22s %d s" runtime [expr {[clock seconds] - $started}]]
    puts $summary [format "%-22s %s" verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]]
    foreach failure $failures {
        puts $summary [format "%-22s %s" failure $failure]
    }
    close $summary
    puts [exec cat $out/summary.txt]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {"clock" in $reports} {
    set failures [concat $failures $clock_failures]
}
if {[llength $failures]} {
    error "flat timing at $corner: [join $failures {; }]"
}
puts "flat timing at $corner: passed"
