# ---------------------------------------------------------------------------
# stage_report.tcl : cell mix, clock arrival and slack by corner
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Cell mix and utilization
# ---------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 clock_buffers 0 taps 0 fill 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch -glob $name {
        TAPCELL*  {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        FILLER*   -
        DECAP*    {
            dict incr counts fill
            continue
        }
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
        SDF*      -
        DFF*      { dict incr counts flops }
        ICG*      { dict incr counts clock_gates }
        BUF*      -
        HB*       {
            if {[[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
                dict incr counts clock_buffers
            } else {
                dict incr counts buffers
            }
        }
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ---------------------------------------------------------------------------
# Clock arrival at the registers
# ---------------------------------------------------------------------------

# Each register's arrival is the midpoint of its early and late latency,
# as sign-off measures it, and the offset is the largest distance from
# the mean.
set arrivals [dict get [::clock_arrival::latencies] $clock_port]
set clock_pins [get_pins -quiet [dict keys $arrivals]]

set report [open $build/${stage}_report.txt w]
puts $report [format "%-16s %s" design $design]
puts $report [format "%-16s %s" stage $stage]
puts $report [format "%-16s %.1f %%" utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts $report [format "%-16s %.1f um2" cell_area $cell_area]
dict for {key value} $counts {
    puts $report [format "%-16s %d" $key $value]
}
puts $report [format "%-16s %.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
dict for {key value} $stage_figures {
    puts $report [format "%-16s %s" $key $value]
}

puts $report ""
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s" \
    corner setup_wns setup_tns hold_wns hold_tns clock_min clock_max clock_mean skew offset]
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s" {} ps ps ps ps ps ps ps ps ps]
foreach timing_corner $corners {
    set scene   [sta::find_scene $timing_corner]
    set setup   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]

    set times {}
    dict for {pin latency} $arrivals {
        lappend times [sta::time_sta_ui [dict get $latency $timing_corner]]
    }
    set times [lsort -real $times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {max($mean - [lindex $times 0], [lindex $times end] - $mean)}]

    puts $report [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $timing_corner \
        $setup $setup_total $hold $hold_total [lindex $times 0] [lindex $times end] $mean \
        [expr {[lindex $times end] - [lindex $times 0]}] $offset]
}

# ---------------------------------------------------------------------------
# Clock slew at the registers
# ---------------------------------------------------------------------------

puts $report ""
foreach timing_corner $corners {
    set scenes [list [sta::find_scene $timing_corner]]
    set worst 0.0
    foreach pin $clock_pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 1])}]
        }
    }
    puts $report [format "%-16s %.1f ps" clock_slew_$timing_corner $worst]
}
close $report

puts [exec cat $build/${stage}_report.txt]
