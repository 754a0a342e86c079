# ---------------------------------------------------------------------------
# report.tcl : placed timing, utilization and cell mix
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Cell mix and utilization
# ---------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 buffers 0 clock_gates 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    switch -glob $name {
        SDF*  -
        DFF*  { dict incr counts flops }
        BUF*  -
        HB*   { dict incr counts buffers }
        ICG*  { dict incr counts clock_gates }
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $build/place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 >> $build/place_paths.txt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set report [open $build/place_report.txt w]
puts $report [format "%-18s %s"    design $design]
puts $report [format "%-18s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-18s %.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-18s %.1f um2"  cell_area $cell_area]
dict for {key value} $counts {
    puts $report [format "%-18s %d" $key $value]
}
puts $report [format "%-18s %.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $report [format "%-18s %.1f ps" setup_wns $wns]
puts $report [format "%-18s %.1f ps" setup_tns $tns]
puts $report [format "%-18s %.1f ps" hold_wns $hold]
close $report

puts [exec cat $build/place_report.txt]
